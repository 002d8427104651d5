# The write buffer's room threshold of the working tree (20 words, for the
# 16 that a host may send on one look at host_wr_room), given to the
# reference so that the runs compare everything else. The read buffer's
# threshold is 18, so only the write buffer's line matches.
s/^\(    \.ROOM\)(16),$/\1(20),/
