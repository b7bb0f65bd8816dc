Runs
====

One row for each run that decided something. Setup and hold slack are the worst at SS with 5%
OCV and 30 ps setup uncertainty, from the flow's own timing at the stage reached, with ideal
clocks before the clock tree. Area is the standard-cell area of the level without its
partitions. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-depth
     - osf_quad
     - synthesis, depths 2 to 8
     - -12.7 (depth 4)
     - 
     - 
     - 
     - 
     - 
     - :doc:`synthesis_counts`
   * - rtl-paths
     - osf_top
     - synthesis
     - -31.1 to -7.2
     - 
     - 
     - 
     - 
     - 
     - :doc:`rtl_paths`
   * - place-1
     - osf_top
     - detailed placement
     - -2300
     - 
     - 
     - 
     - 
     - 
     - :doc:`placement`
   * - place-2
     - osf_quad
     - detailed placement
     - +82.1
     - 0
     - 
     - 0.097 (global placement density overflow)
     - 
     - 3,685 at start
     - :doc:`placement`
   * - place-2
     - osf_top
     - detailed placement
     - +69.8
     - 0
     - 
     - 0.094 (global placement density overflow)
     - 
     - 2,341 at start
     - :doc:`placement`
   * - route-1
     - osf_top
     - global route, stopped by overflow after hold repair
     - -112.7 (global route)
     - -1,761
     - -98.9
     - 6,634 tracks
     - 
     - 
     - :doc:`route_top`
   * - route-2
     - osf_top
     - final, GDS
     - +4.3
     - 0
     - +26.0
     - 0
     - 0
     - 3,453
     - :doc:`route_top`
   * - route-3
     - osf_top
     - final, GDS
     - +11.7
     - 0
     - +18.4
     - 0
     - 0
     - 3,446
     - :doc:`route_top`
