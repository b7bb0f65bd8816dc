Long paths of the top at synthesis
==================================

The first synthesis of the whole top at the slow corner missed 1.0 GHz on three paths of its own
logic. The figures are synthesis's worst slack with ideal clocks, from ``make synth-top``.

::

    Endpoint u_queue0.read_pointer[7]$_SDFFE_PP0P_/D, slack -49.0266
    Startpoint u_queue0.head_record[139]$_DFFE_PP_/CLK, rising edge of core_clk
      ...  _19390_/A -> Y (INVx6_ASAP7_75t_L)   fanout 183
      ...  seven AND2x2 in series to the read pointer

The merge compared the four queue heads' timestamps, decided the pops, and the pop then ran
through a ripple increment of the queue's read pointer and fanned out to the 180-bit beat
selection. The second path ran from the deskew controller's window bookkeeping through a
subtraction to the hold counters, and the third was the 48-bit carry of the timestamp counter.

Fixes, each without a change at the ports:

- the queue keeps its next read pointer in a register, so the pop only selects it;
- the merge forms the beat without the output-space check, which takes the pop off the 180-bit
  fan-out (without space no beat is loaded, so the result is the same);
- the deskew controller keeps each lane's hold as of the latest report, so a report in the closing
  cycle only selects against a difference formed earlier;
- the timestamp counter steps its upper half by a carry registered one cycle ahead.

==================================  ===========  ==========
path                                before (ps)  after (ps)
==================================  ===========  ==========
queue read pointer                  -31.1        +113.4
deskew hold counter                 -16.4        +38.8
timestamp counter                   -15.6        +9.7
==================================  ===========  ==========

The before figures are with the synthesis script as it stood after the layout estimate dropped
clock latency (an earlier script gave -49.0 ps on the first path). Lockstep runs of the old and
new units against random inputs showed no difference at the ports (deskew controller 1.5 million
cycles, queues and merge 1.6 million). The cost was 636 cells.
