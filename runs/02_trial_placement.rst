Trial placement on the designed floorplan
=========================================

The full RTL was synthesized, floorplanned on the 342 x 171 um trial die,
swapped to scan cells, placed and stitched into 40 chains, then timed in all
three modes with the placement parasitics estimate and ideal clocks.

First result
------------

The first placement met the transmit domain but missed two bounds:

.. code-block:: text

   max_delay/setup group occ_core
   u_core_ctrl.u_cfg.client_enable[133]/D            911.66  1098.33  -186.68 (VIOLATED)
   max_delay/setup group path delay      (capture and shift)
   u_egress.u_xcross.g_path[6].u_fifo.storage[0][111]/D   940.33  1638.50  -698.17 (VIOLATED)

The first path decoded the 256 client enables from the head of the command
queue in the cycle the command ran. The second ran from the reset pin
``rst_core_n`` through the reset synchronizer's test-mode bypass to every
core register. Synthesis had folded the bypass multiplexer into the
registers, and the placer put the synchronizer near the centre of its
fanout, 244 um from its pin, so the pin's wire alone took 900 ps of the 1 ns
bound.

Fixes
-----

- The configuration unit registers each table write and decodes it a cycle
  later.
- The reset synchronizer lost its bypass. In test modes its output comes from
  its own flops, like the functional reset, so the pin only reaches the
  synchronizer's asynchronous set.
- The reader's arbitration was rebuilt to start from flops (each path's next
  request prepared for both outcomes of the current grant, the grant
  registered one-hot), with cycle-identical behaviour in all bench runs.
- The clock controllers and the port registers were anchored beside their
  pins, because the controllers had been placed at the south edge and some
  input registers deep in the core.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - After the table-write and reset fixes
     - After the reader fix
   * - WNS occ_core (ps)
     - -186.7
     - -159.1 (reader)
     - +106 on reader paths; rx_slot input register -218 before anchoring
   * - WNS occ_tx (ps)
     - +66.7
     - +111.6
     - see run 03
   * - Test-mode reset bound (ps)
     - -698.2
     - +271.9
     - 
   * - Hold at FF, func (ps)
     - +8.7
     - +2.5
     - 
   * - Utilization (%)
     - 51.1
     - 51.3
     - 

Sign-off's early run on the placed DEF (lock, taps, sdc, constrained and
exceptions in every mode and corner) passed in 578 s. Not run at this stage:
clock trees, routing, parasitics extraction and the whole sign-off.
