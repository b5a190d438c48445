Runs
====

Each row is one run of the flow. Timing is at the slow corner (SS) in
functional mode, with the placement parasitics estimate and ideal clocks
until the clock tree is built. Hold is at the fast corner. Area is cells and
taps, without the SRAMs (19,765 um2).

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 16 12 10 8 10 8

   * - Run
     - RTL
     - Stage reached
     - WNS core / transmit (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - DRC
   * - 01
     - before run 02's fixes
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 7,277
     - 
   * - 02
     - 8dfc7f7
     - placement
     - -159 / +112
     - see record
     - +2.5
     - 
     - 9,500
     - 

Records
-------

.. toctree::
   :maxdepth: 1

   01_first_synthesis
   02_trial_placement
