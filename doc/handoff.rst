Hand-off views
==============

Chip integration takes ``osf_top`` as a hardened block, and ``osf_quad`` for a reading of the
top with its partitions. Both levels are handed over as the same set of views, which
``make handoff`` builds from each level's final stage into ``build/handoff/LEVEL``. The files
carry the level's name in front (``osf_top_slow.lib``, ``osf_top_SS.spef``,
``osf_top_func.sdc``).

Files
-----

.. list-table:: Hand-off files of a level
   :header-rows: 1
   :widths: 24 36 22 18

   * - File
     - Contents
     - Written by
     - Corner and mode
   * - ``LEVEL.gds``
     - layout with the kit's cells merged in; the top's holds the partition's GDS in each
       ``u_quadN``, and the memories have no layout in the kit, so their cells are empty
     - final stage
     - any
   * - ``LEVEL.lef``
     - abstract with the pins, and every layer that the level uses blocked over the die
     - views session at SS
     - any
   * - ``LEVEL.v``
     - routed gate netlist without taps and fill; the top's instantiates ``osf_quad`` as a cell
     - final stage
     - any
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the level as one cell, with the clock insertion delay of each clock pin
       (``min_clock_tree_path``, ``max_clock_tree_path``)
     - views session of that corner, with only that corner's libraries loaded
     - SS, TT and FF, func
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the routed nets
     - final stage
     - one extraction for all three, because the kit has one set of extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - sign-off constraints of the mode as plain SDC, with the scan enables held as sign-off
       holds them
     - hand-off SDC session at SS
     - func or shift, port budgets from the SS reference register

Each file has a make rule of its own, so a changed final database, view script or constraint
file rebuilds only the files that rest on it. Every layout session runs on ``CPUS`` at the
thread count of ``tools/tools.mk`` and leaves its log in the level's place folder
(``views_SS.log``, ``handoff_sdc_func.log``).

Timing views
------------

The timing views are written from the level's sign-off constraints in func without
``set_driving_cell``, because the model counts the clock port's driver into every arc. The top's
session reads the partition through its view of the same corner. The memories' Liberty is
typical only, so every arc of the views that passes a memory is an estimate.

The model leaves out the exceptions that name internal pins, such as the crossing bounds and
the test inputs' bound, so those paths are tighter in the views than in the database.

Constraints
-----------

The level's constraints count each port budget from the clock arrival of one register near
the clock's mean arrival (``-reference_pin`` in the plain SDC), not from the edge at the clock
pin. The Liberty cell's arcs count from its clock pin. The chip therefore times the cell
against its own tree and balances that tree to the insertion delay that the view gives.

The plain SDC names the register that the constraints choose at SS. The partition's
constraints choose the same registers at TT and FF. The top's choose other ``core_clk``
registers there, and with the plain file of commit 0e81b62 the top's ``cfg_*`` and ``rec_*``
ports read up to 11.1 ps away from the level's own reading at FF (input hold 9.5 ps worse, output hold 11.1 ps
better).

Liberty read-back
-----------------

``make LEVEL=... liberty_readback`` reads each Liberty view back against the level's routed
database with its parasitics, in func at each corner, and compares the worst setup and hold
slack of every port group. The groups are the interfaces of the level, inputs and outputs apart:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Inputs
     - Outputs
   * - ``osf_quad``
     - ``pipe_rx_*``, ``ts_*``, ``reg_*``, ``ctl_*``, ``qrec_*``, ``dsk_*``
     - ``reg_*``, ``ctl_*``, ``qrec_*``, ``dsk_*``
   * - ``osf_top``
     - ``pipe_rx_*``, ``cfg_*``, ``rec_*``
     - ``cfg_*``, ``rec_*``

The Liberty cell is timed in a wrapper with the level's ports, under the same constraints with
the driving cell. The wrapper also holds one reference register for each clock that the
database's budgets count from, and its clock pin is given the arrival of the database's
reference register, so that both readings put the same budgets on the ports. A view fails when
a group reads more than the tolerance of ``scripts/targets.tcl`` better than in the database,
when a group has no timed path in either reading, or when a file is missing.
``make readback_cases`` shows a fast view written with slow tables and a missing view refused.

In the read-back of commit 0e81b62 (:doc:`../runs/handoff`), the inputs agree within 1.4 ps
at every corner. The outputs read 3 to 38 ps worse through the
views, because a Liberty cell gives no credit for the part of the clock tree that the
launching register shares with the reference register. The top's ``rec_*`` output hold thus
reads -1.9 ps at FF through the view, where the database reads +18.3 ps.
