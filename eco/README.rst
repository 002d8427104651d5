=================================
ferdinand-nfc: the metal-only ECO
=================================

A metal-only ECO makes the RTL of the working tree on the layouts of an
earlier release. Every cell of the base keeps its master and its place, and
the change is wired from the spare cells that the release placed, so only
metal and via masks are new. The base is named by its release commit and
built again from the repository's history, so nothing of it is kept outside
git::

    make signoff-eco ECO_BASE=<release commit>

The next metal-only change after release 1.3 is made this way with release
1.3's commit. Revision 02 on release 1.1 is the same call with
``ECO_BASE=262949c``, as rtl/, tb/ and model/ have held revision 02 since
commit e0d38e6. Release 1.2 itself is rebuilt from its own commit, whose
flow still applied revision 02 as a patch::

    git checkout e080c62 && make signoff-revision-02

How the stage runs
==================

Each step is redone only when its inputs change (scripts/eco.mk).

#. ``git archive`` of ECO_BASE goes into a fresh build/eco/base/src, and
   the full hash into build/eco/base/commit. A build of another commit is
   removed first.
#. That commit's own Makefile builds the base in build/eco/base/src, with
   BUILD set to build/eco/base/build and our THREADS and ROUTE_THREADS.
#. The RTL, as design.json and designs/nfc_channel.json list it, is
   synthesized again with the flow's own settings (build/eco/LEVEL/1_synth.v).
   Equivalence proves the ECO'd layout against this netlist.
#. scripts/eco_patch.py compares the base's routed netlist with the new one
   and computes the patch from the base's spares (build/eco/LEVEL/patch.tcl,
   with its report in patch.txt).
#. flow/revision_eco.tcl makes the patch on the base's final database and
   routes the touched nets again. It fails on any changed cell, antenna fault
   or router marker, and scripts/eco_layers.py lists the layers touched.
#. The ECO'd channel's views and GDS go into the top's ECO.

.. list-table:: What the stage reads
   :header-rows: 1

   * - input
     - from
   * - base database, DEF, netlist and chain report
     - build/eco/base/build/LEVEL/ (final.odb, final.def, final.v,
       scan_chains.txt)
   * - base channel's abstract, for the top's patch
     - build/eco/base/build/nfc_channel/views/nfc_channel.lef
   * - revised RTL
     - rtl/, as the design files list it
   * - testbench and model
     - tb/ and model/ as committed
   * - sign-off configurations
     - signoff/nfc_channel_eco.toml, signoff/ferdinand_nfc_eco.toml

.. list-table:: Settings
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ECO_BASE
     - none
     - the base's release commit (hash or tag)
   * - ECO_BASE_TARGETS
     - gds-channel views-channel gds-top views-top
     - the targets of the base's Makefile that build its layouts and views
   * - ECO_BASE_LAYOUTS
     - empty, the base build itself
     - the folder under build/eco/base/build that holds LEVEL/final.*

A base that was itself an ECO names that release's own ECO targets and its
ECO folder. On release 1.2, for example::

    make signoff-eco ECO_BASE=e080c62 ECO_BASE_LAYOUTS=eco \
      ECO_BASE_TARGETS='gds-eco-channel views-eco-channel gds-eco-top views-eco-top'

Note that the base is rebuilt with the tools installed now. It equals the
release byte for byte only while they are the versions in that commit's
tools/README.rst, so compare the base's final DEFs with the release's record
before trusting the patch.

A clone without the base's history
==================================

A shallow clone (CI's, for example) lacks older commits. The stage then
stops before it touches any folder::

    ECO_BASE=262949c: no such commit in the history of this clone, which may be shallow. Run git fetch --unshallow and make again.

``make test-eco-base`` checks this message, and the one for an unset
ECO_BASE, and runs in CI. ``make test-eco-base-history`` takes release 1.1's
sources from the history and checks that they hold revision 01's ID
(0x4E46_4301) while the working tree holds 0x4E46_4302. It needs the full
history, so it runs in ``make signoff`` and not in CI.

Sign-off
========

``make signoff-eco`` runs both levels' whole sign-off runs on the ECO'd
layouts. The frozen check compares each with the base's final DEF, which the
target passes as ``-D base=``, and allows no added, removed, resized or moved
cell and no change to pins, outline or ports. The project's own checks then
run in a make of their own in build/eco, followed by the spare check with
the used spares listed, make test-eco-checks (the patch search without
spares, the layer check on a moved cell), make test-eco-base and the
hand-off folders in build/eco/handoff. SIGNOFF_RECORD and SIGNOFF_RELEASE
work as for ``make signoff``.

The runs are named nfc_channel_eco and ferdinand_nfc_eco, and every whole
run compares its figures with their rows in runs/signoff.csv. Those rows hold
revision 02 on release 1.1, so the first ECO on another base must be run
with ``SIGNOFF_RECORD=--record`` and the file committed.
