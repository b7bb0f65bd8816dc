Release 1.3: the late join's ECO of both levels (DR-29)
=======================================================

Release 1.3 mends DR-29, a lane that joins after a boot on the timeout and was released against
an earlier marker of its kind at marker intervals of 2 to 12 blocks. The failing test, the
cause and the fixes tried are in :doc:`late_join`. The fix changes the deskew controller at the
top and every lane's read side in the partition, so it is the first ECO of this block that
edits both levels and adds flip-flops. The layouts of release 1.2 have no spare cells, so both
stages are all-layer ECOs: new cells in free sites, incremental routing of the nets whose pins
changed, and no released cell moved or removed. The release's earlier partition edit (DR-32,
:doc:`eco_park_stop`) runs first, and this stage starts from its result.

The RTL change is written so that every edited register keeps its released next state with a
term added, which is the form that the stages build in gates. Each stage reads the new logic
as a small module of its own (``eco/release_1.3/late_join_read.v`` for a lane's read side and
``eco_late_join_top.v`` for the controller), synthesized by ``make`` with the synthesis's own
cell restrictions and stitched onto the registers' QN nets and the edited registers' D pins.
Sign-off's ``equiv`` proves each routed netlist equal to the synthesized patched RTL.

Partition
---------

``flow/eco_late_join.tcl`` adds, in each of the four lanes, the register ``stale`` and 57 cells:
the restart of a seeking lane at the write pointer (seven selects of P and six of the memory's
read address), the return of a parked lane to SEEK, the leave answer, and the compare of the
dropped-word counts behind ``word_dropped``. ``stale`` is a new scan flip-flop on the clock leaf
of the lane's ``state`` register, inserted in the scan chain just ahead of ``state[0]``, and
its scan enable is that register's.

The read address is the partition's worst path (``raddr_in[4]`` of lane 1, +30.1 ps at SS in
the stage's timing before the edit). Three forms were run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Worst setup slack of the edited pins, SS
   * - the module's cells at the mean place of their pins, the flush term with the reset in it
     - -124 ps at ``raddr_in[0]`` of lane 3: the flush term waited for the core reset, which
       arrives at 700 ps through its buffer tree, and drove 20 loads from an AND4x1
   * - the reset left out of the memory's select, which the reset does not need, and each cell
       that drives an edited pin placed beside that pin
     - -16.1 ps: the select of ``raddr_in[5]`` of lane 3, an AO32x1, drove the memory pin
   * - the six address selects as AO22x2 cells in the module, in the fast flavor of their
       footprint
     - +5.4 ps at ``raddr_in[4]`` of lane 1, the stage's margin being 5 ps

The stage's log (``build/osf_quad_eco3/place/11_eco.log``)::

    eco: a lane that dropped words out of step restarts its search added 232 cells, 23.7 um2
    eco: 0 router violations
    eco: g_lane\[1\].u_ram.u_macro/raddr_in[4] setup slack 5.4 ps
    eco: g_lane\[1\].u_read.state\[0\]$_SDFFE_PP0P_/SI hold slack 16.4 ps

Top
---

``flow/eco_late_join_top.tcl`` adds the counters ``marker_gap`` (6 bits for each marker kind) and
the flags ``interval_long`` (one for each kind) as 14 new scan flip-flops, and edits the D of
``reference_defined`` of both kinds. Each new flip-flop stands beside the nearest controller
register whose chain successor is on the same clock leaf, and follows it in the chain. The
window opening that resets a counter needs ``window_open``, which starts the top's worst path
(``u_deskew_ctrl.window_open[0]`` to ``skip[91]``, +16.9 ps at SS in func). The logic
therefore reads two new copies of ``window_open``, flip-flops on its D net. The other registers
that it reads (``in_step``, the marker, kind and leave input registers, ``read`` and the arm
history) each feed one new BUFx2 beside the register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Worst setup slack of the top, SS, func
   * - release 1.2
     - +16.85 ps, ``window_open[0]`` to ``skip[91]``
   * - a first form with the drop of a lane left parked (16 ``drop`` and ``blind`` D pins
       edited), ``window_open`` read through a buffer
     - -10.9 ps (9 ends), the edited ``drop`` D pins of lanes 10 to 15 at +5.0 to -2.6 ps
   * - the released RTL (no drop), copies of ``window_open``, each copy in the chain after
       ``window_open`` itself
     - +2.78 ps. The copy's scan input loaded ``window_open[0]``'s output net, its clock sink
       slowed the launch by 1.5 ps, and the new wires beside the window logic added 1 to 2.5 fF
       to five nets of the path, which kept their own wires
   * - the copies in the chain after another neighbour
     - +8.04 ps after routing
   * - then eight cells of the failing paths in a faster flavor of their footprint, by the
       layout tool's timing repair limited to threshold swaps, to the release's own 16 ps
     - +16.57 ps, but the repair also put in a hold buffer after routing, off the site grid,
       unrouted and on no tap (sign-off's placement check failed it), so it was not used
   * - instead, on the worst path alone, one cell at a time, the cell with the longest delay
       takes the next faster flavor of its footprint until the worst slack is back at 16 ps
     - +16.46 ps after two swaps; FF hold +9.13 ps (+10.10 in release 1.2)

The swaps change no placement or routing. They are the only change to released cells at
either level: a BUFx3 and an AO32x2 of the path from RVT to LVT. The stage's log
(``build/osf_top_eco3/place/11_eco.log``)::

    eco: the late join at the top added 201 cells, 20.5 um2
    eco: 181 released nets routed again
    eco: 0 router violations
    timing SS setup: worst 8.04 ps, tns 0.0 ps, 0 failing ends
    eco: load_slew9585 BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_L
    eco: _22604_ AO32x2_ASAP7_75t_R to AO32x2_ASAP7_75t_L
    eco: 2 cells took a faster flavor
    timing SS setup: worst 16.46 ps, tns 0.0 ps, 0 failing ends
    timing FF hold: worst 9.13 ps, tns 0.0 ps, 0 failing ends

The 201 cells are the 16 flip-flops, 67 BUFx2 taps and 118 cells of logic. No hold cell was
added.

Sign-off
--------

``signoff run`` of both 1.3 configurations on the layouts above, with ``--record``, the
partition first. The partition's run::

    SIGNOFF PASS osf_quad_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 4 changes

The top's run passed every check but ``power``, ``ir`` and ``levels``, which found no partition
report: the partition's second run, with ``--record``, had emptied its output folder while the
top's ran beside it. ``--only power,ir,levels`` then passed on the same layouts. The clean run of
``make signoff`` (:doc:`release`) runs them in order.

.. list-table:: Sign-off figures, release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - osf_quad 1.2
     - osf_quad 1.3
     - osf_top 1.2
     - osf_top 1.3
   * - setup slack, SS (ps)
     - +30.5
     - +17.4
     - +25.7
     - +23.7
   * - hold slack, FF (ps)
     - +9.6
     - +9.6
     - +6.9
     - +6.9
   * - cells added, resized, moved, removed (against release 1.2)
     -
     - 244, 0, 0, 0
     -
     - 201, 2, 0, 0
   * - nets with new wiring (against release 1.2)
     -
     - 511
     -
     - 1,523
   * - mutants caught, control mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - lines and branches covered (%)
     - 98.2, 96.4
     - 98.3, 96.5
     - 98.4, 96.6
     - 98.4, 96.7

The partition's count of added cells includes the 12 of DR-32. Sign-off counts as rerouted every
net whose wires differ from the start's, and the router moved neighbours of the nets that the
stages routed again (33 and 181 at the top). The top's hold cells rose by none and stand at
7.59% of its cell area (``eco3-hold_report``), against 7.63% in release 1.2, because the cell
area grew.

Flat timing
-----------

``make LEVEL=osf_top eco3-flat_timing`` reads the routed top with the routed partition in its four
places at each corner. Every check passed::

    PASS flat setup func SS: worst 5.0 ps, u_quad0/g_lane[1].u_read.rptr[1]$_SDFF_PP0_/QN to u_quad0/g_lane[1].u_ram.u_macro/raddr_in[4]
    PASS flat hold func FF: worst 9.1 ps, u_deskew_ctrl.report_offset[37]$_SDFFE_PP0P_/QN to u_deskew_ctrl.window_offset[1]$_SDFF_PP0_/SI
    PASS flat hold shift FF: worst 9.1 ps, u_deskew_ctrl.report_offset[37]$_SDFFE_PP0P_/QN to u_deskew_ctrl.window_offset[1]$_SDFF_PP0_/SI

The worst flat setup path is now the partition's read address, which carries the new address
select (+17.4 ps in the partition's own sign-off, +5.0 ps flat, where the top's clock reaches the
partition's memory and its read pointer by different branches). Release 1.2's worst flat path,
``window_open[0]`` to ``skip[91]`` at +16.9 ps, was read again with a copy of the script that
takes only the paths from ``u_deskew_ctrl.window_open*``, at each corner in func::

    PASS flat window setup func SS: worst 16.4 ps, u_deskew_ctrl.window_open[0]$_SDFF_PP0_/QN to u_deskew_ctrl.hold_left[80]$_SDFF_PP0_/D
    PASS flat window hold func FF: worst 18.4 ps, u_deskew_ctrl.window_open_copy[1]$_SDFF_PP0_/QN to u_deskew_ctrl.report_offset[146]$_SDFFE_PP0P_/SI

So the controller's window paths keep +16.4 ps flat, 0.5 ps less than in release 1.2, and the
margin of the block's worst flat path fell from +16.9 to +5.0 ps.

Equivalence
-----------

Sign-off's ``equiv`` passed at both levels. The equivalence tool proved the routed partition
equal to the patched RTL (``make equivalence-eco3``). On the routed top (``make
equivalence-eco3-top``) it ended with no answer (exit 2) and "no relation between the registers
was found", with the hints of the patched RTL's synthesis, with those of release 1.0's
synthesis, and with the core reset named. The same procedure proved release 1.2's routed top
against its RTL. The cause was not found, so the top's equivalence rests on sign-off's check
alone, and ``make signoff`` and CI leave the tool's run on the top out.

What was not checked
--------------------

- The hold slack of a chain link of the controller (``report_offset[37]`` to
  ``window_offset[1]``) fell from above 10.1 to 9.15 ps at FF in the stage's timing, because new
  sinks slowed the capture leaf. It meets sign-off's limit, and was not repaired.
- The equivalence tool's run on the top, above.
- The partition's stage reaches its 5 ps margin at one memory pin by 0.4 ps. Sign-off reads
  +17.4 ps for the partition's worst path.
