# Byte lane 1 of every register write that merges bytes ignores its strobe
s/result\[8 \* i +: 8\] = strobes\[i\] ? /result[8 * i +: 8] = (strobes[i] || i == 1) ? /
