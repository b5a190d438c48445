Clock insertion in capture
==========================

``make clock-report`` measured the trees with the layout's functional
constraints only, where each controller passes the fast clock straight
through its output multiplexer. In capture the clock also passes the
controller's pulse gate and its scan multiplexer. ``CLOCK_MODE=capture``
now reads ``constraints/fgu_capture.sdc`` instead, and ``make signoff`` runs
both. On run 21's layout, with extracted wires and the SDC's BUFx2 drivers
(ps):

.. code-block:: text

   domain    port      corner   registers      min     mean      max     skew  result
   occ_core  clk_core  slow          9818    315.4    326.0    334.5     19.1  PASS
   occ_core  clk_core  fast          9818    184.0    194.0    204.4     20.5  PASS
   occ_tx    clk_tx    slow          2987    313.7    323.7    330.3     16.6  PASS
   occ_tx    clk_tx    fast          2987    182.1    188.1    196.5     14.4  PASS

The gate and multiplexer add 46 to 55 ps at SS to the functional insertion
(279.7 and 284.2 ps), which leaves 15.5 ps of the 350 ps target in the core
domain. Skew is unchanged, as the extra cells sit ahead of the trees.

Shift is not measured here: its registers are clocked from ``scan_clk``,
whose tree the shift models give (338 to 375 ps at SS), and the 350 ps
target matches the shims, which shift does not use. ``CLOCK_MODE=shift``
stops with a message.
