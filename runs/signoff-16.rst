Metal2 kept clear over the spare outputs (signoff-16)
=====================================================

Run signoff-16 is ``make signoff`` from a clean checkout of commit f556aa9,
eight threads. It was signoff-15's design with Metal2 kept clear over each
spare output pin at the top, from global routing on, by an obstruction 0.3 um
wider than the pin on every side, and with the top's spares held in place
(run eco-1 found those outputs under other nets' Metal2).

The partition, unchanged, passed again (SIGNOFF PASS, 28 checks). The top's
global routing kept 192 outputs clear and ended without overflow after 18
extra iterations. Its detailed routing did not converge:

.. list-table::
   :header-rows: 1

   * - Violations after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - signoff-15
     - 12,046
     - 3,010
     - 2,859
     - 134
     - 1
     - 1 (0 after the next)
   * - signoff-16
     - 13,217
     - 3,694
     - 3,549
     - 680
     - 545
     - 538

The run was stopped there, 25 minutes into detailed routing. A spare cell is
a few tracks wide, so a clearance with a 0.3 um margin around its output
also covers part of its own inputs' access and that of the cells abutting it,
whose tie and signal connections the base must still route. The clearance is
off again (``SPARE_OUTPUT_CLEARANCE = 0`` at the top), so the top routes as in
signoff-15. A clearance limited to the output pin's own shape, or to the
spares whose outputs a change is likely to take, was not tried.

With the clearance off, the top's global routing stage of commit c235cfa, run
on a copy of signoff-15's build, wrote a database identical byte for byte to
signoff-15's, so the stages after it are signoff-15's as well.
