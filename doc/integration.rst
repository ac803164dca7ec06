Integration notes
=================

``vfb`` is one hard macro of the chip, a 3:2 rectangle of 2,532.48 µm by 1,693.44 µm with a core of
2,513.28 µm by 1,678.32 µm (release 1.4; release 1.3 was 2,688.96 µm by 1,795.50 µm). Its four streams leave the north edge, and its clocks,
scan and ring ports the west edge. From release 1.3 the one layout is signed off at two speed grades
of the core clock, 143 MHz and the specification's 125 MHz (see Clocks and resets). It works with
the map store, which sends prior records and takes updated records, with the video source, with the
plot extractor and with the register ring. These notes give what the chip must do for it. The ports
and the register ring are defined bit for bit in the interface specification.

Map store
---------

The map store feeds the block's window from the prior stream and writes the updated map back from
the record stream.

* A prior line is 1024 beats, cells 0 to 1023, with prior_tlast high on cell 1023 only. Byte h of
  prior_tdata is hypothesis h.
* Lines follow one another in azimuth order (modulo 1024), starting at the line that the last
  restart asked for. The stream carries no azimuth, so the order is the only link.
* When prior_restart rises, the map store must send line prior_restart_line from cell 0, with
  prior_tuser high on that first beat and low on every other beat. It may cut its current line
  short to do so. prior_restart stays high until that beat is accepted.
* The answer may take any time. The block raises one request at a time and holds
  prior_restart_line while prior_restart is high. A request that falls without its answer (at a
  core reset) is withdrawn and must not be answered. An answer beat that is already offered stays
  offered, as AXI4-Stream requires, and the block accepts and drops it.
* The block holds prior_tready low while the words that a beat would replace are still in use,
  so the prior stream runs at most three lines ahead of the video's sweep (line a + 3 during
  sweep a), and two lines (line a + 2) when both streams run without bubbles. It waits while the
  video waits. A train needs three whole lines (3,072 beats) before its first video beat.
* From release 1.4 each bank reads only the two lines that its hypothesis needs in a sweep (line
  a and line a − 1 where c is above zero, else line a + 1). Against release 1.3 a line is released
  earlier where no bank reads it, never later, and a sweep whose banks all have c above zero no
  longer waits for line a + 1. Under a slow prior stream the block can therefore accept prior and
  video beats earlier, and each record then leaves earlier by as much. For the same accepted beats
  the records and detections are the same, 14 cycles after their video beat.
* The record stream has no TREADY. The record of the video beat accepted at edge t is valid at
  edge t + 14, and the map store must take a beat in every cycle in which rec_tvalid is high. The
  records of sweep a form the new line a, with rec_tlast on cell 1023.
* A video beat that the block discards gives no record, so rec_tvalid is low at t + 14 and the
  map store has nothing to write for that cell.

Video source and plot extractor
-------------------------------

A sweep is 1024 beats with video_tlast on cell 1023 only. video_tuser carries the azimuth and must
stay stable while a first beat waits, as AXI4-Stream requires. The azimuths must be consecutive. A
sweep that breaks the order is dropped, and a new train starts with the sweep after it, which costs
the time to load three prior lines. With both streams offered without bubbles the block takes one
beat per cycle across sweep boundaries.

The detection stream has no TREADY either. The extractor must take a beat in every cycle in which
det_tvalid is high, at the same latency of 14 cycles as the record. det_tdata[7:0] is the largest
byte of the record, det_tdata[10:8] its hypothesis index (the lowest index wins a tie), and
det_tdata[15:12] is zero. From release 1.2.1 on, det_tdata[11] is high when det_tdata[7:0] is 255,
so that the extractor can take the detection as clipped; in release 1.2 and earlier it is zero.
Release 1.2.1 made the flag in metal, and from release 1.3 it comes from the RTL, loaded at the
same edge as before. det_tlast marks cell 1023.

Register ring master
--------------------

The block is one node of the ring on clk_ring. It passes every frame on 8 clk_ring cycles later
and sets ack in byte 0 only for a frame that it has taken. The ring master must follow these
rules.

* Repeat every frame that comes back with ack low. A refusal is normal during either reset, while
  an earlier write is still crossing into the core, and while a committed set waits.
* After power-up, write both tables in full (512 reciprocal and 256 sine/cosine entries) and a
  configuration set with its COMMIT before the first video. The tables hold undefined data until
  then.
* To change the configuration, write DISP_0 to DISP_7 and GAIN, then COMMIT. Further writes to
  these registers are refused until the set has been copied at the next copy point (COMMITTED in
  STATUS low again). The sweep that first uses the new set is given in the interface
  specification, Configuration.
* After a core reset, reload DISP, GAIN and COMMIT once STATUS reads CORE_RESET low. A core reset
  clears all three configuration sets and the flags, whatever was written before it, and with zero
  displacements and gain the records repeat the prior map. A register write acknowledged just
  before the reset, or in its first two clk_ring cycles, may stand after it, so the reload must
  not be skipped. The tables keep their contents.
* After a ring reset, send again the last write that was acknowledged before it, because it may
  not have been performed. Frames inside the node during the reset are lost. Every write is
  idempotent, so a repeat does no harm.
* Table writes during traffic are allowed. A cell whose beat is accepted at clk edges 5 to 8
  after the write's first byte left the node may use the old or the new value, earlier cells the
  old and later ones the new (interface specification, Register ring). To keep every record
  exact, a table is rewritten between trains, or with the values it already holds.
* The sticky flags VFRAME, AZIM and PFRAME are cleared by writing one to their bits in STATUS.
  A STATUS read shows a flag two to three clk_ring cycles after it changes.
  An error whose flag is set on the clk edge at which the clear acts, or later, stands.

Clocks and resets
-----------------

* clk runs at 143 MHz (7.0 ns) in the speed grade, or at 125 MHz (8.0 ns). clk_ring runs at
  25 MHz, with no phase relation to clk. In scan shift both run at 25 MHz.
* The block is closed with 0.24 ns of setup and 0.05 ns of hold uncertainty on each clock. The
  chip's jitter at the clock pins must stay within that.
* rst_n must stay low for at least 12 clk cycles (84 ns at 143 MHz, 96 ns at 125 MHz), and
  rst_ring_n for at least 4 clk_ring cycles (160 ns). Either can be asserted alone, and both
  together act as each alone. Both may be asserted and released asynchronously.
* The rst_n minimum keeps a write that the core performed just before the reset from being
  performed again after it. The ring lowers the write's request 120 ns after its byte 0 left the
  node, a core reset does not lower it, and the core samples it again at the third clk edge after
  rst_n rises. The minimum also keeps rst_n low over the two clk_ring edges that the ring's copy of
  the reset takes to be asserted.
* The clock of a domain must run while its reset is low, because the SRAM enables and the
  synchronizers are cleared on clock edges.
* A domain accepts no transfer before the third edge of its clock after its reset rises.
* In scan_mode the reset synchronizers are bypassed, so the tester drives the resets directly.

The two grades look the same from outside the block. The pins, the pin order, the abstract and the
latency of 14 cycles (98 ns at 143 MHz, 112 ns at 125 MHz) do not change, and the port budgets keep
their values in ns, so the chip's side of each port path keeps the same time at both grades. The
chip times the block with the functional SDC of its grade (see Views). Inside the block the clocks
of the eight window banks and the reciprocal table arrive 1.1 to 1.2 ns ahead of their registers at
the slow corner (about 0.5 ns at the fast), so that their reads fit 7.0 ns. These SRAMs have no
port, so the offset does not reach the pins or the block's clock latency, and the chip has nothing
to do for it.

Port timing
-----------

The port budgets are given in the design specification, Timing budget. They count from the mean
clock arrival at the block's port registers, which the block's timing views give as its clock
latency. The outside delays in ns are the same at both grades and did not change in release 1.4.
On release 1.4's final layout (``make check-port-clocks`` on the flow's extraction, run own-a1) that
arrival is:

=========  ========  ========  ========  ===========================================
clock      slow      typical   fast      port registers, largest distance from mean
=========  ========  ========  ========  ===========================================
clk        2.789 ns  1.726 ns  1.136 ns  199, 0.129 ns at slow (bound 0.5 ns)
clk_ring   0.810 ns  0.511 ns  0.340 ns  24, 0.036 ns at slow (bound 1.2 ns)
=========  ========  ========  ========  ===========================================

Release 1.3's layout gave 2.570, 1.621 and 1.085 ns on clk. The block's clock latency therefore
grows by about 0.2 ns at the slow corner, which the chip's tree must take from the new timing
views.

The arrival is that of the registers only, so the SRAM clock offset does not change it. Every stream
input of the block goes to a register next to its pin, and every output comes from one, so the
chip's own registers at the other end should be close to the block's pins. The exceptions are the
video_tready register, whose next value also sees video_tvalid and video_tlast at the pins, and the
prior_tready register, whose next value also sees prior_tvalid at its pin. The budgets assume that
each input is driven by a cell as strong as sg13g2_buf_4 and that each output drives no more than
20 fF.

Power
-----

The block's VDD and VSS pins are the vertical TopMetal1 straps of its grid, 2.2 µm wide in pairs
about 79 µm apart. The chip joins them from its own TopMetal2 straps with TopVia2 where they
cross. We assume TopMetal2 VDD/VSS pairs running east-west over the block at a pitch of 100 µm,
VDD a quarter and VSS three quarters into each pitch, and the block's drop figure is computed with
its feed points at those crossings (``signoff/feed_points.py``). The sign-off's static drop on the
gated layout of release 1.1 (42.1 mW at the workload) at three pitches:

===========  ===========  ===========  ===========
pitch        VDD / VSS    VDD drop     VSS drop
===========  ===========  ===========  ===========
100 µm       792 / 792    0.070%       0.075%
200 µm       396 / 396    0.069%       0.078%
400 µm       220 / 176    0.081%       0.078%
===========  ===========  ===========  ===========

The block's own grid carries the current along its TopMetal1 straps, so the pitch of the chip's
lines moves the figure little.

Static IR drop adds up across levels. The block's figure covers only the drop from the TopMetal2
crossings down to its cells, and the chip's drop down to those straps comes on top of it. The
limit of 3% per rail is therefore shared between the levels, and the chip must keep the sum at the
block's cells within it. We give the block a share of 0.5% (6 mV), so the chip keeps 2.5% (30 mV)
down to the crossings. At 400 µm the block takes 0.08%, a sixth of its share, so every pitch up to
400 µm keeps it within its share; wider pitches were not run. The figures come from the sign-off's
drop check (runs rec2 at 100 µm, ir200-rec2 and ir400-rec2) with the activity of the workload run.
Release 1.0's layout, at 63.5 mW, had 0.090%, 0.098% and 0.124% on VDD at the same pitches. The
TopMetal1 straps kept their places when release 1.1's outline shrank, so the feed points are the
same.

At 143 MHz the block draws 38.86 mW at the workload, and the sign-off's drop on release 1.4's layout
at the 100 µm feed is 0.061% on VDD and 0.055% on VSS (run rec5), still far within the block's
share; at 125 MHz it draws 35.32 mW with 0.053% and 0.048%. Release 1.3 drew 45.91 mW at 143 MHz
with 0.092% and 0.088%. Release 1.4's outline is smaller, so its feed points were made again over
the new die (714 on each net). The wider pitches were not run on this layout.

The block draws nothing on TopMetal2. Where the chip's TopMetal2 lines are wider than 5 µm and run
side by side for more than 50 µm, they must stand at least 5 µm apart (the kit's TM2.bR), in
straps and rings over the block too.

Pins and routing
----------------

==========  ==============================================================================
edge        ports, in order
==========  ==============================================================================
north       from the west: video, then for each hypothesis 0 to 7 its prior byte beside its
            record byte, then the stream controls, then the detections
west        from the north: clocks and resets, scan, ring, above the tables
==========  ==============================================================================

The full pin order is in the design specification, Pins, and is delivered with the views as
``vfb_pins.csv`` (order along each edge, name, edge, layer, position and width), written from the
final DEF. Inside the block signals use Metal1 to Metal5 and the grid uses TopMetal1, so the chip
routes over the block on TopMetal2 only.

The block's LEF gives each input pin the gate area behind it (ANTENNAGATEAREA, 0.18 to 1.93 µm²)
and each output pin the diffusion area of its driver (ANTENNADIFFAREA, 0.71 to 2.02 µm²), with
the partial metal areas inside the block. The chip's antenna check takes these figures in place of
a diode beside every pin:

* Every output drives at least 0.16 µm² of diffusion, which lifts the kit's cumulative ratio
  limit on the net from 200 to 3200 or more, so nets from the block's outputs need no diode
  for the block's sake.
* An input's net is held to the cumulative ratio of 200 against its gate area until the chip's
  driver joins it. Where the chip's wire to an input cannot meet that, the chip joins its driver
  on a lower layer or places a diode (sg13g2_antennanp) beside the pin.

Fill and density
----------------

The block carries filler cells in every free site but no metal or front-end fill. Without fill
the global minimums cannot pass on the block, and TopMetal2's 25% needs shapes on a layer that the
block leaves to the chip. The kit's density deck therefore runs on the released GDS as a record for
the chip's fill, and the kit's extra DRC rules must be clean on the same GDS. On release 1.5's GDS
both ran through the sign-off command's drc check, each in a run of its own (runs density-1.5 and
drc-extra-1.5). The figures below come from ``flow/density.py`` on that GDS, which counts the
layers as the deck does (drawn and filler shapes, less slits, over the die outline); on release
1.0.1's GDS it agreed with every figure that the deck reported (run density-1). Windows are 800 x
800 µm, stepped by 400 µm from the lower-left corner, with a row and a column ending on the top and
right edges, 24 in all.

==========  ========  ===============  ====================  ===================  ==================
layer       whole     global limits    lowest window         highest window       window limits
==========  ========  ===============  ====================  ===================  ==================
Activ       34.71%    35% to 55%       32.79%                36.67%               25% to 65%
GatPoly     21.44%    at least 15%     19.91%                22.88%               none
Metal1      30.96%    35% to 60%       28.70%                33.85%               25% to 75%
Metal2      19.21%    35% to 60%       9.41%                 31.63%               25% to 75%
Metal3      22.44%    35% to 60%       14.13%                33.16%               25% to 75%
Metal4      23.78%    35% to 60%       8.75%                 41.09%               25% to 75%
Metal5      10.71%    35% to 60%       3.15%                 17.80%               25% to 75%
TopMetal1   9.44%     25% to 70%       9.17%                 10.50%               none
TopMetal2   0%        25% to 70%       0%                    0%                   none
==========  ========  ===============  ====================  ===================  ==================

The deck failed the global minimum of Activ (AFil.g), Metal1 to Metal5 (M1.j to M5.j), TopMetal1
(TM1.c) and TopMetal2 (TM2.c), and the window minimum of Metal2 in 18 windows, Metal3 in 17, Metal4
in 12 and Metal5 in 24 (run density-1.5, as on release 1.4's GDS). Release 1.3 met the Activ
minimum at 35.09%, and the smaller die of releases 1.4 and 1.5, with the same macros and fewer
standard cells, comes to 34.68% and 34.71%. The lowest windows
of Metal2 to Metal4 lie in the logic above the banks, and those of Metal5 over the banks along the
south edge, where Metal5 carries little more than the grid. The chip's fill must therefore bring the
block's area to these minimums on Activ, Metal1 to Metal5 and TopMetal1, as it does for its own
logic. TopMetal2 is the chip's own. The block's LEF closes Metal1 to TopMetal1 over its whole
outline, so that fill must run on the merged layout with the block's GDS in place, where it sees the
block's own wires, not on the abstract. Fill on TopMetal2 over the block is the chip's own, under the
spacing rule above. Fill adds capacitance to the block's wires that its timing views do not hold. At
7.0 ns the room for it is the sign-off's setup slack at the slow corner and hold slack at the fast
corner, +0.487 ns and +0.090 ns on release 1.5's layout (run rec6; the flow's own figures are
+0.486 ns and +0.090 ns). At 8.0 ns every setup path has 1.0 ns more.

Scan
----

The block has eight scan chains, from scan_in[k] to scan_out[k]. Chain 0 holds the clk_ring
flip-flops and chains 1 to 7 the clk ones. They shift at 25 MHz with scan_en and scan_mode high,
and every scan port has 18 ns of the 40 ns period on each side. In functional operation both
inputs are held low. On release 1.3's final layout chain 0 holds 142 flip-flops and chains 1 to 7
hold 2,458 or 2,459, so a full load takes 2,459 shift cycles. Release 1.4's layout has 13,884 scan
flip-flops: chain 0 holds 142 and chains 1 to 7 hold 1,961 to 1,968 with 12 register copies among
them, so a full load takes 1,968 shift cycles (run own-a1, ``make check-scan``). Each
chain ends on a flip-flop with a reset, so scan_out is known from reset on in the functional mode.

Changes in metal
----------------

From release 1.2 on, the block carries groups of spare cells (166 up to release 1.3, 154 from
release 1.4) over its rows (design
specification, Spare cells), so that a change after the chip's base layers are made needs new
metal masks only. A change keeps the block's outline, pins and abstract, and only its timing models
can change. The first change, release 1.2.1's saturation flag, kept release 1.2's LEF in every pin
and obstruction and added a clock-to-output arc from clk on det_tdata[11].

From release 1.3 the flag is in the RTL and the layout is built anew at 7.0 ns, so release 1.3's
base layers differ from release 1.2's, and its outline is one site (0.48 µm) wider. Release 1.4
reads two lines a bank and is built anew again: its outline is 156.48 µm narrower and 102.06 µm
lower than release 1.3's, and its pins keep their order and edges but not their positions. A chip
that takes release 1.4 takes all its layers, its new abstract and its new pin positions from
``vfb_pins.csv``. The spare groups stand on a grid of the same pitch over the new outline (154
groups). Release 1.4.1 keeps release 1.4's layout and views byte for byte. It grows the bench and
states the cycles at which table writes land and STATUS clears act (interface specification,
Register ring), which the block already met. Release 1.5 changes the RTL and is built anew: its
outline is 3.36 µm narrower and 3.78 µm lower than release 1.4's, so a chip takes all its layers,
its abstract and its pin positions again. A later change is made on release 1.5's base, whose
digest (``runs/base-1.5.digest``) the rebuilt base must match before the change. The minimum
core reset is 12 clk cycles from release 1.5 (Clocks and resets). Releases 1.4.1, 1.3 and 1.2.1
stay buildable from their own commits (2df2bdd, 0d18870 and 8ae3782).

Views
-----

From release 1.3 on, the views come from the one layout that both grades sign off. ``make views``
builds them into ``build/views/`` from the final layout. Release 1.2.1's views, those of its change
in metal, are rebuilt from commit 8ae3782. The set is checked against itself (``views.rpt``: the
LEF's pins and antenna figures, the timing models against the netlist's ports, the pin order
against the design specification's order).

=================  ====================  ==============================================================
view               files                 notes
=================  ====================  ==============================================================
layout             ``vfb.gds``           the final layout with the kit's cells merged
abstract           ``vfb.lef``           pins, obstructions and antenna figures
timing models      ``vfb_slow.lib``      one corner a session, from the grade's functional SDC without
                   ``vfb_typ.lib``       the input drivers
                   ``vfb_fast.lib``
netlist            ``vfb.v``             the final netlist without fill cells
parasitics         ``vfb.spef``          nominal
                   ``vfb_slow.spef``     capacitance scaled 1.12, 1.0 and 0.88, as the sign-off reads
                   ``vfb_typ.spef``      each corner
                   ``vfb_fast.spef``
constraints        ``vfb.sdc``           func at 7.0 ns for the 143 MHz grade, and func at 8.0 ns for
                   ``vfb_125.sdc``       125 MHz, with the port budgets resolved on the final layout;
                   ``vfb_shift.sdc``     shift, with the crossing bounds at 7.0 ns, which also serve at
                                         125 MHz
pin order          ``vfb_pins.csv``      written from the final DEF
routed database    ``vfb.def``           DEF for any tool, and the database of the layout tool named in
                   ``vfb.odb``           ``tools/README.rst``
=================  ====================  ==============================================================

The timing models rest on OpenROAD's extraction of the final layout with the kit's nominal rules,
scaled per corner as the sign-off scales them, and on the kit's cell and SRAM Liberty at each
corner.
