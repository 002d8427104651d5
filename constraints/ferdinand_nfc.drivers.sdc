# ferdinand_nfc input drivers
#
# Kept apart so that a view can be written without them.

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
