Four-block integration trial
============================

A chip places four of these blocks from the hand-off views alone. This run
did so: ``make integration-trial`` builds a top, ``fgu_quad``, with four
``fgu`` instances from the committed LEF and Liberty, one stand-in shim
register on every block pin, clocked by the top's own ``clk_core`` and
``clk_tx`` trees, and the scan and test pins from top ports. The stock flow
takes it from synthesis to the final report on 4 threads (60 s; no GDS,
since the views hold no layout of the block), and
``make integration-timing`` times it in every mode at SS, TT and FF, one
session a mode and corner with that corner's Liberty alone. Both now run in
CI.

.. image:: ../doc/images/fgu_quad_layout.png
   :width: 100%

The picture (``build/integration/fgu_quad_layout.png``, drawn by
``tests/integration/picture.tcl``) shows the die of 767.7 x 386.6 um. The west
column is mirrored (MY), so that all four west edges face the receive shims
in the 40 um channel in the middle; the transmit shims stand in 30 um
channels at the die's sides.

Layout
------

.. code-block:: text

   global route: overflow 0 gcell edges after repair
   detailed route: 0 violations at the end (after 6 iterations)
   block pins: PASS: 1520 of 1520 block pins reached
   supply: all shapes on net VDD are connected
   supply: u_port0/VDD 16 of 16 M9 straps covered by the top's grid
   supply: u_port0/VSS 17 of 17 M9 straps covered by the top's grid

The pin check reads the top's final DEF and the block's LEF; with one pin
moved in a copy of the LEF it reported 4 pins not reached. The top's grid
has an M9 pattern for each column, and a strap laid over each of the
blocks' M9 pins, since the grid generator stopped its straps 1.7 to 1.9 um
short of each block and left all four blocks' supplies cut off.

Timing
------

Worst slack of the shim, block, reset and test interfaces (ps), with the
views of commit ``ebbbd87``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +161.9
     - +101.3
     - +390.6
     - +68.1
     - +522.7
     - +31.9
   * - shift
     - +181.4
     - +4447.0
     - +425.8
     - +4585.5
     - +559.7
     - +4656.6
   * - capture
     - +102.0
     - untimed
     - +350.9
     - untimed
     - +494.0
     - untimed

In the test modes the shim paths are bounded and held still, as in the
block's own constraints, so capture has no hold check at the interfaces.
The worst hold at FF (+31.9 ps, a receive pin) follows from the tree: the
builder read the models' clock tree paths and brought the shim registers to
399.5 ps (core) and 566.5 ps (transmit) at SS, within 2 ps of the block pins'
arrival (182 and 340 ps) plus the blocks' own mean insertion. The tree was
balanced at SS, and at FF the top's tree and the blocks' scale differently,
so the margin shrinks there. The flow repaired timing at SS in functional
mode only (175 hold buffers).

Findings and what was done
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Finding in the views of release 1.2
     - Outcome
   * - The LEF had no ``SYMMETRY`` line, so a mirrored copy was not allowed
     - ``SYMMETRY X Y`` added, and ``USE CLOCK`` on the three clock pins
   * - The Liberty area was the cells' 29,031.9 um2, not the 55,794.6 um2 footprint
     - every model now gives the footprint, and the read-back check holds it
   * - Shift could not be timed: the functional model has no arc on ``scan_clk``
       and times the scan pins against the fast clocks (shift setup -6,410 ps)
     - models of shift and capture at each corner; shift timed as above
   * - With a rising-edge ``scan_in`` the shift hold missed by 553 ps at SS,
       since the block's ``scan_clk`` tree takes 338 to 375 ps
     - the notes' test protocol now names the falling edge for ``scan_in`` and
       ``scan_out``, as the flush drives them, and the trial follows it
   * - A mirrored copy needs other track and strap offsets; the grid generator
       leaves the blocks' M9 pins unconnected
     - the notes give the offsets of R0, MY and MX and how the straps were laid
   * - The notes called the ideal-edge insertion column what the models hold; the
       models' clock tree path is 2.7 to 9.4 ps higher (late derate)
     - corrected, with the models' figures and the capture mode's longer path
   * - Early times stand in ``sdf_cond`` groups; resets are setup checks only;
       the block's SDCs name internal pins and do not apply to the models
     - stated in the notes' timing-model section
   * - Test pins held by case analysis get no port buffer, and the router then
       ran them across the blocks (1,172 M3 edges over capacity)
     - a buffer a row in the trial, and a note to the chip team

Not run
-------

No IR analysis with the blocks' current (the models carry no power), no GDS
merge, DRC or LVS of the top, no flat timing with the block's netlist and
SPEF, and no timing repair at FF or in the test modes.
