.. ============================================================================
.. top_t15.rst
.. Runs T15 and T16: dispatcher port registers, RTL freeze
.. ============================================================================

=========================================
Runs T15 and T16: dispatcher port timing
=========================================

1. What was run
===============

Run T12 routed to no marker once its router ran to the end
(runs/top_t12.rst), and its sign-off slack check read the remaining
setup miss of the top at ``apri_valid`` (-66.9 ps at SS).
The dispatchers were then changed so that a stream's valid reaches only
the registers beside its port (specification, section 4.2), with the same
behaviour at every port (commit 5b71bd5).
Runs T15 and T16 placed the top with that RTL against the views of run
L7's lane, whose abstract now carries obstructions up to the outline.

2. Run T15
==========

Run T15 (commit f551d9a) fixed the three port registers of each dispatcher
(``accept_q``, ``ready``, ``stall``) beside its stream's edge column and
left the rest free.
Global placement ran 25 routability rounds in 52 minutes, against 4 rounds
and 12 minutes in run T12, and ended at a weighted congestion of 1.036 with
52% inflation.
The repair stage then read::

    Startpoint: apri_valid (input port clocked by clk)
    Endpoint: u_apri_dispatch/ready_reg
    -127.0   slack (VIOLATED)

The ready register stood at the edge, but the two gates that select its
next value (``_742_``, ``_743_``) stood towards the centre, where the two
values precomputed from the counters come from, so the path ran three
buffers out and seven back.
Run T15 was stopped after placement.

3. Run T16
==========

The floorplan now also fixes the gates between each stream's valid and its
port registers, found by tracing the port's net forward to the first
register or clock gate: 6 at the west edge and 5 at the east edge
(commit cbffc51).
A limit of 40 gates stops the floorplan if the netlist changes there, and
set to 3 it stopped as it must::

    [ERROR FLW-0133] 6 gates behind list_valid, more than 3

The same floorplan gives each constant load a tie cell of its own (274
TIELO and 12 TIEHI cells, commit 330aed0), since run T12's sign-off found
259 pins on one TIELO net with 7 ns of slew.

The first try of run T16 placed globally in 19 minutes, and its repair stage
met setup on every path, with the a-priori paths no longer among the worst:

=============== ============================================ ==========
Group           Worst endpoint                               Slack (ps)
=============== ============================================ ==========
in2reg          ``gen_lane[4].u_lane/scan_in[0]``            +44.4
reg2out         ``llr_data[227]``                            +46.8
reg2reg         ``u_list_dispatch/ready_reg``                +153.4
clk             a tone stage's clock gate enable             +82.1
=============== ============================================ ==========

Its detailed placement stopped on two overlaps (DPL-0033), each between a
fixed gate and the ``stall`` register beside it: the gates had been placed
after the registers, whose outline was still the plain flop's, and the scan
flop that replaced each one was wider.
The gates now go first (commit 5b1367e), and the fixed cells of a
scanned floorplan have no overlap (two before).

The run went on with the committed flow in the release build folder.
Its global placement took 25 routability rounds and 39 minutes this time,
and the placed top met setup with +40.8 ps (``scan_in[1]`` into lane 4).

.. image:: pictures/mdet_placed_t16.png

The placed top of run T16 is pictured above, with the lanes in blue, the
channels hatched and the spine's cells in grey.

Its tree stage stopped on the flow's own check that every register of
``clk`` falls in a balancing group::

    [ERROR FLW-0076] the register groups hold 6918 of the 6922 registers on clk

The four registers left out were scan output retiming registers 25, 26,
27 and 29, which the tree builder had hung on a clone of column 3's tap
buffer (``clone_1_clock_tap_3_buffer``), whose net no tap reaches.
The balancing now also takes the nets of such clones (commit 07d0564).
The tree stage ran again with those scripts in a scratch folder on the same
placed database, and its database went on in the release folder.

The table below gives run T16's timing at the tree, hold and global route
stages (SS setup, FF hold).

================================== ============ ============ ===============
Figure                             8_cts        9_hold       10_global_route
================================== ============ ============ ===============
Worst setup (ps)                   -56.4        -62.9        -71.7
Setup TNS (ps)                     -110.5       -123.5       -162.0
Worst hold (ps)                    -101.6       +9.7         +5.5
A-priori accepted-beat register    +100.2       +74.3        +44.2
Hold buffers                       n/a          8,231        n/a
Cells                              30,849       39,080       39,248
================================== ============ ============ ===============

Global routing took 8 minutes and left no overflow.

The setup misses are shift paths from ``scan_in`` into lane 4, which the
flow times at the functional period and sign-off at 10 ns, and at global
route also the recovery of the east reset synchronizer from ``rst_n``
(-22.2 ps), whose pin is at the middle of the south edge.
The a-priori dispatcher's paths, the top's worst functional paths in every
earlier run, have 44.2 ps to spare at global route.

Detailed routing converged to no marker, no antenna violation and no open
net in 39 passes and 75 minutes on 8 threads (run T12: 23 passes, 118
minutes)::

    23977. 3111. 1760. 105. 21. 12. 12. 4. 3. 3. 3. 2. 2. 2. 2. 2. 3. 1. 1. 1.
    1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 0.

On the extracted wires the flow reads the setup misses only on the shift
paths from ``scan_in`` into lanes 4 and 6 (-78.1 ps at worst, TNS -160.3
ps), and the ``rst_n`` recovery path is met.
Hold misses at FF on register paths inside the top, by 17.5 ps at worst
(``gen_column[2].u_column_ctrl/event_out[3]`` into the LLR beat counter),
and the top has no routed ECO stage yet to repair them on extracted wires.

The final stage (6 minutes) and the GDS (1 minute) followed, so the top of
the committed flow has a GDS, streamed with run L7's lane.

4. RTL freeze
=============

With the dispatchers changed, run T16 meets the top's functional setup on
its data paths through routing, and the misses that run T12's sign-off
checks left (hold into the list data bank, one tie net's slew, clock skew
at a few retiming registers) are matters of the flow.
So the runs no longer call for RTL changes, and the RTL of both levels is
frozen at commit 5b71bd5.
From here an RTL change needs a reason from a report, a review or a
failing test.

5. Not done
===========

Run T16 has no sign-off run yet.
The reason why global placement needs 25 routability rounds since run T15,
against 4 in run T12, was not found.
