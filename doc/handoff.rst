Hand-off views
==============

Chip integration takes ``osf_top`` as a hardened block, and ``osf_quad`` for a reading of the
top with its partitions. Both levels are handed over as the same set of views, which
``make handoff`` builds for the newest release, 1.6, into ``build/handoff/release_1.6/LEVEL``
from that release's own layouts in ``build/release_1.6``. ``make handoff_1.0`` to ``make
handoff_1.5`` build the earlier releases into ``build/handoff/LEVEL`` and
``build/handoff/release_1.N/LEVEL`` from their layouts and ECOs.
The files carry the level's name in front (``osf_top_slow.lib``,
``osf_top_SS.spef``, ``osf_top_func.sdc``).

Files
-----

The files, the stage that writes each and the corner and mode that it holds are listed in
:doc:`integration` under Hand-off views.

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
