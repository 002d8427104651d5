# The channel's constraints and one exception on a port that does not exist
source constraints/nfc_channel.sdc
set_false_path -to [get_ports phy_no_such_port]
