Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV and the
specification's uncertainty. Hold is at FF once a tree exists. Records of the runs
sit beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis
     - 148ce10
     - synthesis
     -
     -
     -
     -
     -
     - 16,954
     - synthesis_first.rst
   * - First placement
     - 148ce10
     - global placement
     - -34.1
     - -338.6
     - (ideal clocks)
     -
     -
     - 17,396
     - placement_first.rst
   * - Placement after RTL fixes
     - 4ed8ba3
     - global placement
     - -13.4
     - -13.4
     - (ideal clocks)
     -
     -
     - 17,639
     - placement_first.rst
   * - Power on the first placement
     - 8b834c5
     - placement, TT power
     -
     -
     -
     -
     -
     -
     - power_first_placement.rst
