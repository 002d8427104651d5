========================
ferdinand-nfc: documents
========================

ferdinand-nfc is the four-channel NAND flash sequencer of the storage
controller, built in IHP SG13G2 at a 166 MHz core clock. Its documents are:

* `Interface specification <interface.rst>`_: ports, clocks and resets,
  registers, descriptor and completion formats, bus cycles, and the outcome
  wherever requests meet.
* `Plan <plan.rst>`_: levels and units, clocking and resets, memories, rates,
  timing budgets, floorplan, clock trees, power grid and scan, with the
  derivation of the main sizes and margins.
* `Design review <design_review.rst>`_: the faults found in the plan, their
  fixes and the runs that cover them.
* `Integration notes <integration.rst>`_: what chip integration receives and
  must provide.
* `Mutants and coverage <mutants.rst>`_: every mutant that the bench did not
  catch and every branch it did not reach, with the test or the reason.

The records of the runs that decided something are in runs/.
