Timing constraints
==================

The ordered-set folder has two levels: ``osf_quad``, a hardened partition placed
four times, and ``osf_top``, which holds the top's own logic and the four quads.
Each level has one constraint file, ``sdc/osf_quad.sdc`` and ``sdc/osf_top.sdc``.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Modes and uses
--------------

Two variables select what a file constrains. Each is read as a Tcl variable
first and as an environment variable second.

==================  ===============  =======  ==============================================
Variable            Values           Default  Meaning
==================  ===============  =======  ==============================================
``SIGNOFF_MODE``    func, shift      func     functional clocks, or the 10 ns scan shift
``SDC_USE``         flow, signoff    signoff  the flow leaves the scan enables of the
                                              flip-flops free, so that functional and shift
                                              paths are both timed and repaired; sign-off
                                              holds them at the mode's value
==================  ===============  =======  ==============================================

Clocks
------

=========  ======  ====================================  ===========
Level      Mode    Clocks                                Period (ps)
=========  ======  ====================================  ===========
osf_quad   func    ``core_clk``, ``rxq_clk``             1000
osf_quad   shift   ``core_clk``, ``scan_clk``            10000
osf_top    func    ``core_clk``, ``rxq_clk_0`` .. ``3``  1000
osf_top    shift   ``scan_clk``                          10000
=========  ======  ====================================  ===========

Every clock has an uncertainty of 30 ps for setup and 10 ps for hold. In shift
the top's root multiplexer passes ``scan_clk`` to the quads' ``core_clk`` pin,
so the quad's ``core_clk`` is a shift clock there too.

Each root multiplexer is held by case analysis on the select pins of its AO22
cell, found by the cell's connections: the arm whose clock input comes from
``scan_clk`` is the test arm. The ``test_mode`` and ``scan_en`` ports carry no
case analysis, since they also reach the enables of the ASAP7 clock gates, and
a gate with a constant enable passes no edge in the timer.

Cells, nets and memories take derates of 5% early and late. The lane memory
``fakeregfile_64x64`` and the queue memory ``fakeregfile_128x64`` have a
typical view only and take 10%.

Port budgets
------------

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 10 fF. Budgets
count from the mean arrival of the clock at the level's registers, except the
PIPE inputs, which count from ``rxq_clk`` at the pin as the PHY gives them.

=========  ====================================  ==========  =========  =========
Level      Ports                                 Clock       Max (ps)   Min (ps)
=========  ====================================  ==========  =========  =========
both       ``pipe_*`` in func                    rxq clock   450        60
osf_top    ``cfg_*`` in func                     core_clk    400        0
osf_top    ``rec_*`` in func                     core_clk    550        0
osf_quad   ``ts_*``, ``reg_*``, ``ctl_*``,       core_clk    600        0
           ``qrec_*``, ``dsk_*``
osf_quad   ``scan_*``, ``test_mode``             core clock  600        0
osf_top    ``scan_*``, ``test_mode``             core clock  300        0
osf_quad   all others in shift                   scan clock  6000       0
osf_top    ``pipe_*`` in shift                   scan_clk    3000       0
osf_top    all others in shift                   scan_clk    6000       0
=========  ====================================  ==========  =========  =========

The core clock is ``core_clk`` in func and the shift clock in shift; the rxq
clock is ``rxq_clk`` at the quad and ``rxq_clk_0`` to ``rxq_clk_3`` at the top.

Resets are asynchronous. Each reset port has a ``set_max_delay`` of one period
with ``-ignore_clock_latency`` and no hold check. At the top each reset port
also has an input delay of 0 ps on its own clock (``scan_clk`` in shift), and
the partition's constraints set none.

Partition ports
---------------

Every quad port other than clocks, resets and scan has a register right behind
or in front of its pin, and the top registers the signal on its side too. A
signal between the levels therefore crosses one wire between two registers on
``core_clk``, and the 1000 ps period is shared between the two sides.

The quad's side is short and fixed. An input runs from the pin through an input
buffer to its register, and an output from its register's clock-to-output
through an output buffer to the pin; the port registers are placed next to the
pins. The top's side is long and varies with the floorplan: the register in the
top's logic, the route across the top to the quad's edge, and the difference
between the top's clock tree and the quad's own tree behind its ``core_clk``
pin, which the quad cannot see.

The quad takes 40% of the period and the top 60%, so the quad's constraints are
600 ps of input delay and 600 ps of output delay against the mean ``core_clk``
arrival at its registers. Inside the quad that leaves 400 ps less setup and
uncertainty for a buffer and a short wire, which holds several times over. The
top is left 600 ps for the same at both ends, as a path between its register
and the quad's pin. The minimum delays are 0: the outside adds nothing, which is
the worst case for hold at the quad's input registers. The top's own hold at its
input registers is judged at the top against the quad's timing view.

The same split, 60% outside and 40% inside, serves the quad's scan and test
ports, whose budgets no limit gives, and every port in shift. At the top the
PIPE ports in shift and the scan and test ports pass to the quads' pins without
a register, so the quad's 60% outside is shared: 30% of the period outside the
top and 30% for the top's route to the quad.

Crossings
---------

``rxq_clk`` and ``core_clk`` are asynchronous. No clock groups or blanket false
paths are set; each crossing has its own bound in func, from the source clock to
the first stage of its synchronizers (or, for held data, to the rxq clock), of
one period with ``-ignore_clock_latency``, and no hold check. In shift both
sides run on the one shift clock, and the paths are timed.

=====================================  ==========  ==========================================
Crossing                               Direction   Endpoints
=====================================  ==========  ==========================================
Gray write pointers                    rxq, core   ``u_read.g_sync_wptr[*]`` first stages
Gray drop counts                       rxq, core   ``u_read.g_sync_drop[*]`` first stages
stopped, ack, request, overflow        rxq, core   ``u_read.u_sync_*`` first stages
Gray read pointers                     core, rxq   ``u_write.g_sync_rptr[*]`` first stages
restart requests                       core, rxq   ``u_write.u_sync_request`` first stages
registered ``ctl_arm``                 core, rxq   ``u_capture_sync`` first stage
LANE_ENABLE, LANE_NUMBER (held data)   core, rxq   registers of ``u_regs`` to ``rxq_clk``
=====================================  ==========  ==========================================

The top has no crossing of its own: its logic runs on ``core_clk`` alone, and
the rxq clocks only reach the quads. Its scan and test inputs also reach each
quad's rxq side, where they are static in func. They are bounded without a
hold check, as the resets are, to one and a half periods: their input delay
counts from the core registers' mean clock arrival, about half a period at SS,
and ``-ignore_clock_latency`` does not take that back, so the bound is one
period from the port. With one period the bound left the top about 100 ps from
``scan_en`` to the far quad's pin.

Use in the layout flow
----------------------

Synthesis and placement read the flow's use in func. The clock tree, route and eco stages read
sign-off's use of each mode named in the level's settings into one session, a scene for each
corner and mode, so that repair holds every mode at once: the partition repairs func and shift
throughout, the top repairs func until the eco stage, which repairs both. Each level's timing
views are written from sign-off's use in func, one corner a session, from a copy of the file
without ``set_driving_cell``. The top's session reads the partition's view of the same corner.

Flat reading
------------

``sdc/osf_top_flat.sdc`` is read after ``sdc/osf_top.sdc`` when the top is timed flat with its
partitions' netlists (``make flat_timing`` and the clock report of the top). It gives the
partitions' own root multiplexer cases and crossing bounds, which the top's file cannot name on
the partitions' views. It also takes the hold check off the first stages of synchronizers in
shift: those stages are on no chain, and their only load, the next stage, takes its scan input
in shift, so their value is never read there. In func it removes the paths from ``scan_in``,
which reach only scan inputs that the held scan enables leave unused. Sign-off never reads this
file.
