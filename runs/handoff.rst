Hand-off views and their Liberty read-back
==========================================

The hand-off views of :doc:`../doc/handoff` were built with ``make LEVEL=... handoff_level`` at
commit 0e81b62, from the final databases of a clean ``make signoff`` of commit c4703b0, on four
cores at six threads. The build folder held those final stages and the partition's views only,
so each call held the final files with make's ``-o``. ``make handoff`` runs the same two calls
one after the other. ``make LEVEL=... liberty_readback`` and ``make readback_cases`` then ran at
the same commit.

=========  ===========================  ==========  ===================================================
level      target                       wall time   sessions
=========  ===========================  ==========  ===================================================
osf_quad   ``handoff_level``            2.6 s       func and shift SDC (1.1 to 1.4 s), views existed
osf_top    ``handoff_level``            18.0 s      func and shift SDC (1.3 to 1.6 s), views at SS, TT
                                                    and FF (4.5 to 5.5 s)
osf_quad   ``liberty_readback``         6.9 s       database and wrapper at each corner
osf_top    ``liberty_readback``         5.9 s       database and wrapper at each corner
both       ``readback_cases``           3.5 s       two bad views
=========  ===========================  ==========  ===================================================

An earlier call, made after the view script had changed, wrote the partition's three views
again, and they came out the same to the byte as those of the sign-off build. A second
top call after touching ``sdc/osf_top.sdc`` wrote its views and SDC files again, and they came
out the same too.

Reference arrival
-----------------

The constraints count port budgets from the clock arrival of a register near the clock's mean
arrival. In the first wrapper that register was a kit flip-flop on the clock port, whose own
arrival (7.7 ps early and 11.3 ps late) the budgets then counted from, and the inputs read
234 ps better for setup and 199 ps worse for hold than the partition's database at SS. The
wrapper's reference register now takes the arrival of the database's reference register as a
wire delay, because the layout tool times a pin with a set clock latency as ideal and then
leaves it out of the input budgets.

The kit flip-flop also loaded the clock port and delayed the Liberty cell's clock pin by 1.1 ps
early and 1.7 ps late, so every input read 1.6 ps better for setup. The reference register is
now a cell of the read-back's own without pin capacitance.

.. list-table:: Partition at SS, ``dsk_*`` inputs, Liberty less database
   :header-rows: 1

   * - reference register
     - setup (ps)
     - hold (ps)
   * - kit flip-flop at its own arrival
     - +234.4
     - -198.6
   * - kit flip-flop at the database's arrival
     - +1.6
     - -2.5
   * - cell without pin capacitance at the database's arrival
     - -0.1
     - +0.0

The reference arrivals that the wrapper took over::

    PASS readback reference core_clk SS: 196.14 and 232.84 ps at the wrapper's register, 196.14 and 232.84 ps at u_core_reset_sync.stage[1]$_DFF_PN1_/CLK
    PASS readback reference core_clk FF: 240.66 and 279.33 ps at the wrapper's register, 240.66 and 279.33 ps at u_deskew_ctrl.blind[39]$_SDFFE_PP0P_/CLK

The first is the partition's, the second the top's.

Read-back
---------

Slacks in ps, in func with the sign-off constraints, the database with its SPEF. The difference
is the Liberty's slack less the database's, so a positive one is a view that reads better.

======  ========  ==========  ======  =====  =======  ========  ==========
corner  level     group       side    check  Liberty  database  difference
======  ========  ==========  ======  =====  =======  ========  ==========
SS      osf_quad  pipe_rx_*   input   setup  89.6     89.6      -0.0
SS      osf_quad  pipe_rx_*   input   hold   35.1     35.1      -0.0
SS      osf_quad  ts_*        input   setup  157.5    157.5     -0.0
SS      osf_quad  ts_*        input   hold   49.5     49.5      +0.0
SS      osf_quad  reg_*       input   setup  161.1    161.1     -0.1
SS      osf_quad  reg_*       input   hold   49.7     49.7      +0.0
SS      osf_quad  reg_*       output  setup  114.9    139.6     -24.8
SS      osf_quad  reg_*       output  hold   61.8     86.4      -24.6
SS      osf_quad  ctl_*       input   setup  180.8    180.8     -0.0
SS      osf_quad  ctl_*       input   hold   66.2     66.2      +0.0
SS      osf_quad  ctl_*       output  setup  129.4    154.1     -24.7
SS      osf_quad  ctl_*       output  hold   121.0    145.5     -24.5
SS      osf_quad  qrec_*      input   setup  174.8    174.8     -0.0
SS      osf_quad  qrec_*      input   hold   68.3     68.3      +0.0
SS      osf_quad  qrec_*      output  setup  103.9    110.9     -7.0
SS      osf_quad  qrec_*      output  hold   60.1     66.8      -6.8
SS      osf_quad  dsk_*       input   setup  148.4    148.5     -0.1
SS      osf_quad  dsk_*       input   hold   68.3     68.3      +0.0
SS      osf_quad  dsk_*       output  setup  133.7    158.4     -24.7
SS      osf_quad  dsk_*       output  hold   95.4     119.9     -24.5
SS      osf_top   pipe_rx_*   input   setup  100.2    100.3     -0.1
SS      osf_top   pipe_rx_*   input   hold   49.8     49.8      +0.0
SS      osf_top   cfg_*       input   setup  36.7     38.1      -1.4
SS      osf_top   cfg_*       input   hold   101.4    101.4     -0.0
SS      osf_top   cfg_*       output  setup  370.3    405.1     -34.8
SS      osf_top   cfg_*       output  hold   30.7     64.7      -34.1
SS      osf_top   rec_*       input   setup  41.1     41.0      +0.1
SS      osf_top   rec_*       input   hold   117.8    117.9     -0.1
SS      osf_top   rec_*       output  setup  23.9     62.0      -38.1
SS      osf_top   rec_*       output  hold   26.3     63.5      -37.2
TT      osf_quad  pipe_rx_*   input   setup  244.8    244.8     -0.0
TT      osf_quad  pipe_rx_*   input   hold   31.2     31.2      -0.1
TT      osf_quad  ts_*        input   setup  226.7    226.7     -0.0
TT      osf_quad  ts_*        input   hold   27.7     27.7      -0.0
TT      osf_quad  reg_*       input   setup  224.8    224.9     -0.0
TT      osf_quad  reg_*       input   hold   29.1     29.2      -0.0
TT      osf_quad  reg_*       output  setup  193.7    211.3     -17.7
TT      osf_quad  reg_*       output  hold   41.1     58.4      -17.2
TT      osf_quad  ctl_*       input   setup  241.1    241.1     -0.0
TT      osf_quad  ctl_*       input   hold   39.7     39.8      -0.0
TT      osf_quad  ctl_*       output  setup  206.3    223.8     -17.5
TT      osf_quad  ctl_*       output  hold   82.6     99.9      -17.2
TT      osf_quad  qrec_*      input   setup  238.6    238.6     -0.0
TT      osf_quad  qrec_*      input   hold   38.8     38.8      -0.0
TT      osf_quad  qrec_*      output  setup  187.5    192.3     -4.8
TT      osf_quad  qrec_*      output  hold   38.2     43.0      -4.7
TT      osf_quad  dsk_*       input   setup  219.4    219.4     -0.0
TT      osf_quad  dsk_*       input   hold   41.9     41.9      -0.1
TT      osf_quad  dsk_*       output  setup  209.1    226.6     -17.5
TT      osf_quad  dsk_*       output  hold   64.4     81.6      -17.2
TT      osf_top   pipe_rx_*   input   setup  261.4    261.4     -0.0
TT      osf_top   pipe_rx_*   input   hold   42.1     42.1      -0.0
TT      osf_top   cfg_*       input   setup  209.0    209.5     -0.5
TT      osf_top   cfg_*       input   hold   63.3     63.6      -0.3
TT      osf_top   cfg_*       output  setup  431.9    456.5     -24.6
TT      osf_top   cfg_*       output  hold   17.9     41.7      -23.8
TT      osf_top   rec_*       input   setup  165.3    165.2     +0.2
TT      osf_top   rec_*       input   hold   73.2     73.5      -0.3
TT      osf_top   rec_*       output  setup  152.4    179.4     -27.0
TT      osf_top   rec_*       output  hold   14.3     40.5      -26.2
FF      osf_quad  pipe_rx_*   input   setup  326.2    326.1     +0.1
FF      osf_quad  pipe_rx_*   input   hold   29.6     29.6      -0.1
FF      osf_quad  ts_*        input   setup  264.2    264.2     +0.0
FF      osf_quad  ts_*        input   hold   15.0     15.0      -0.1
FF      osf_quad  reg_*       input   setup  262.2    262.2     -0.0
FF      osf_quad  reg_*       input   hold   15.9     15.9      -0.1
FF      osf_quad  reg_*       output  setup  239.9    253.3     -13.3
FF      osf_quad  reg_*       output  hold   28.1     41.1      -12.9
FF      osf_quad  ctl_*       input   setup  272.8    272.8     +0.0
FF      osf_quad  ctl_*       input   hold   24.4     24.4      -0.1
FF      osf_quad  ctl_*       output  setup  247.9    261.1     -13.2
FF      osf_quad  ctl_*       output  hold   58.0     71.0      -13.0
FF      osf_quad  qrec_*      input   setup  273.2    273.1     +0.0
FF      osf_quad  qrec_*      input   hold   22.1     22.2      -0.1
FF      osf_quad  qrec_*      output  setup  233.3    236.9     -3.6
FF      osf_quad  qrec_*      output  hold   25.1     28.3      -3.3
FF      osf_quad  dsk_*       input   setup  256.3    256.3     +0.0
FF      osf_quad  dsk_*       input   hold   26.1     26.1      -0.1
FF      osf_quad  dsk_*       output  setup  248.8    262.1     -13.3
FF      osf_quad  dsk_*       output  hold   44.9     57.8      -13.0
FF      osf_top   pipe_rx_*   input   setup  346.0    346.0     +0.0
FF      osf_top   pipe_rx_*   input   hold   38.1     38.1      -0.0
FF      osf_top   cfg_*       input   setup  296.4    296.6     -0.2
FF      osf_top   cfg_*       input   hold   45.1     45.3      -0.3
FF      osf_top   cfg_*       output  setup  473.7    492.9     -19.2
FF      osf_top   cfg_*       output  hold   1.2      19.6      -18.4
FF      osf_top   rec_*       input   setup  219.5    219.4     +0.1
FF      osf_top   rec_*       input   hold   54.4     54.6      -0.2
FF      osf_top   rec_*       output  setup  231.3    252.5     -21.1
FF      osf_top   rec_*       output  hold   -1.9     18.3      -20.2
======  ========  ==========  ======  =====  =======  ========  ==========

Every group passed. The outputs read worse through the views by the common-path credit that the
database gives between the launching register and the reference register, which a Liberty cell
cannot give: the top's worst ``rec_*`` output at SS takes 37.08 ps of it in the database, and
reads 38.1 ps worse through the view. The largest gain of a view is +0.2 ps, which sets the
tolerance of 1 ps in ``scripts/targets.tcl``.

Bad views
---------

``make readback_cases`` offers the partition's slow view as its fast one, and a view that does
not exist for the top::

    FAIL readback FF qrec_* output hold: liberty 149.4 ps, database 28.3 ps, difference +121.0 ps, tolerance 1 ps; database path u_packer.qrec_data[112]$_DFFE_PP_/QN to qrec_data[112]
    tests/cases/readback_fast_view_slow/: refused as expected
    FAIL readback Liberty SS: missing build/handoff/osf_top/osf_top_worst.lib
    tests/cases/readback_view_missing/: refused as expected

With the slow view at FF, every output hold read 110.0 to 139.3 ps better and the PIPE input
hold 11.1 ps better, while setup read up to 238 ps worse.

Plain SDC
---------

The database sessions of the read-back were run once more with the plain func SDC of each level
in place of the Tcl constraints. The partition read the same slacks at every corner. The top
read the same at SS, and at TT and FF its ``cfg_*`` and ``rec_*`` groups moved by the offset
between the SS reference register and the one that the constraints choose at that corner:

======  ====================  ====================  ====================  ====================
corner  input setup (ps)      input hold (ps)       output setup (ps)     output hold (ps)
======  ====================  ====================  ====================  ====================
TT      +2.2                  -1.7                  -1.7                  +2.2
FF      +11.1                 -9.5                  -9.5                  +11.1
======  ====================  ====================  ====================  ====================

Not run
-------

``make handoff`` in one call, because this build folder had no earlier stages of either level.
The shift SDC files were written but not timed. No tool of the chip read the views, and
neither ``make ci`` nor ``make signoff`` runs the hand-off or its read-back yet.
