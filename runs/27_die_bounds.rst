Layout inside the die
=====================

Release 1.1 (run 19) has VSS rails and M9 strap ends 9 nm below its die,
and neither sign-off nor the project's checks saw it; it was found in that
release's hand-off reports. ``make check-die-bounds`` now reads the final
GDS with the layout viewer's Python module and holds the extent of every
layer, child cells and labels included, inside the DEF's die area. A layer
whose shapes reach more than half a database unit past an edge fails, and a
GDS with no shape, more than one top cell or a DEF without a rectangular
die area gives no verdict (exit 2).

Cases
-----

``tests/cases/die_bounds/run_cases.sh`` builds seven small layouts and
their dies, each with the exit status that the check must return. It runs
in CI as ``make check-die-bounds-cases``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - Layout
     - Exit
   * - ``clean``
     - shapes inside, an M9 box on all four die edges, a label, a child cell
     - 0
   * - ``rail_below``
     - an M1 rail 9 nm below the die, as in release 1.1
     - 1
   * - ``strap_north``
     - an M9 strap 0.1 um past the north edge
     - 1
   * - ``child_east``
     - a child cell placed across the east edge
     - 1
   * - ``label_west``
     - an M4 pin label west of the die
     - 1
   * - ``no_shapes``
     - a die with nothing drawn
     - 2
   * - ``no_die``
     - a DEF without a die area
     - 2

All seven gave the expected status. With ``rail_below`` set to expect a
pass, the runner failed as it must:

.. code-block:: text

   WRONG   rail_below: exit 1, expected 0
   FAIL layer 19/0 : (0.216, -0.009) to (19.800, 0.063), 9 nm south of the die

Result on the final layout
--------------------------

On the GDS of run 21's layout (the eco variant's ``6_final.gds``, 7 s):

.. code-block:: text

   ok   layer 50/0 M5 drawing: (0.048, 0.000) to (333.624, 167.171)
   ok   layer 40/0 M4 drawing: (0.000, 0.048) to (333.700, 167.160)
   ok   layer 90/0 M9 drawing: (3.416, 0.261) to (325.016, 167.139)
   ok   layer 235/0 : (0.000, 0.000) to (333.700, 167.200)
   die-bounds: PASS, 44 layers inside the die

The M4 and M5 extents that touch the die edges are the signal pins, which
end on the edge. Release 1.1's layout was not rebuilt to run the check on
it; the ``rail_below`` case stands in for it.
