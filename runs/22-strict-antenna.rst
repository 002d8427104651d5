22: Strict antenna check of release 1.3
=======================================

The kit's antenna deck counts a net as protected by a diode that only a
higher metal joins, and the channel's abstract, which the top's router reads,
carries no antenna values. The flow places a diode beside each of the
channel's inputs and beside each gate that a channel output drives
(flow/global_route.tcl), and sign-off's antenna and drc checks passed, but
neither judges those nets in the merged GDS with the diodes counted only
where they sit on the net. ``make strict-antenna`` (scripts/antenna.mk)
derives a stricter deck from the kit's at run time: a net's ratio is 0 where
a diode of over 0.16 um2 is on it, and every other net is held to the limit
without a diode. Any marker fails the check.

Its test (``make test-strict-antenna``, in the test command) builds an
sg13g2_inv_1 with a 0.2 x 400 um Metal2 wire on its input
(tests/cases/antenna/make_case.py): the check failed it with 12 markers, on
Metal2 and each layer above, and passed the same wire with an
sg13g2_antennanp on it.

On release 1.3's layouts as the release run (runs/21) rebuilt them, final
DEFs md5 dd495a80 and 933d4535, with 8 threads on an otherwise idle
machine after the release run had ended::

    strict antenna deck on nfc_channel: 490 s
    STRICT ANTENNA PASS (nfc_channel): 0 markers over 31 antenna rules
    strict antenna deck on ferdinand_nfc: 1000 s
    STRICT ANTENNA PASS (ferdinand_nfc): 0 markers over 31 antenna rules

The top's GDS holds the channel's GDS, so the nets across the channel's edge
were judged with the gates and wires on both sides. The top's final DEF has
1,476 sg13g2_antennanp cells, the channel's none. The check is not part of
``make signoff`` or of the release run; it was run alone on these layouts.

Withdrawn after release 1.3
---------------------------

The review of release 1.3 withdrew the check. It judged, with a deck edited
from the kit's, what sign-off's own antenna check judges, and the sign-off
command is the project's only sign-off: no own check may judge one of its
checks again. ``make strict-antenna``, its test (``make
test-strict-antenna``, which left the test command), scripts/antenna.mk,
scripts/antenna_report.py and tests/cases/antenna/ were deleted. The antenna
diodes that the flow places at the partition's edges are part of the design
and stay, and the layouts are unchanged. The figures above are kept as a
record of what was run then.
