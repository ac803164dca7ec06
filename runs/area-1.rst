area-1: where the synthesized area of release 1.3 is
====================================================

Release 1.3's RTL (commit 0d18870, ``rtl/`` and ``constraints/vfb_func.sdc`` exported with
``git archive`` into ``build/area1``) was synthesized at 7.0 ns with the project's synthesis script,
exactly as the flow's synthesis stage calls it (``$(SYNTH_RUN) OUT_DIR SDC RTL_FILES`` with
PLATFORM_DIR, SRAM_DIR and CLK_PERIOD=7.0 set as ``flow/flow.mk`` exports them), on four cores. It
took 10 s and gives release 1.3's figures exactly::

  all            98820
  standard       98810
  registers      17352
  macros         10
  standard_area  1614527.0099999998

The netlist was then split by ``flow/area_breakdown.py`` (``make area-breakdown`` with
FLOW_BUILD=build/area1, the netlist marked old so that it was not rebuilt). The script reads the
flat netlist, the kit's slow standard-cell Liberty for cell areas and pins, and the three SRAM
Liberty files for the macros' pins. The macros (1,330,027.6 µm²) are listed but stay out of every
figure below. The unit and group sums are checked against the total, and the script stops with an
error on any netlist statement that it does not understand. We ran it once on a netlist cut at
line 400,000 ("unfinished statement at the end of the file"), once on one cut at the end of an
instance ("no endmodule, the netlist is cut short") and once with a missing Liberty file. Each
exited with 1 and left no report.

Units
-----

A cell counts to its unit by the prefix of its instance name (``g_hyp[h].u_bank``,
``u_geometry`` and so on). Logic with a generated name (``_087914_``) counts to the unit that holds
every one of its loads, taken in reverse topological order, and to "top (several units)" where its
loads lie in more than one unit. Named cells without a unit prefix (``pair_recip``,
``release_pos`` and the like) are the top level.

=========================  =======  ===========  =======
unit                       cells    µm²          share
=========================  =======  ===========  =======
banks (8)                  67,372   1,147,447.6  71.07%
lanes (8)                  21,068   273,850.2    16.96%
geometry                   5,049    80,359.2     4.98%
regs                       503      22,761.6     1.41%
reciprocal reader          1,256    20,818.4     1.29%
reducer                    639      19,281.3     1.19%
top level                  1,044    18,695.0     1.16%
ring                       320      8,473.4      0.52%
sequencer                  410      8,406.9      0.52%
loader                     370      7,925.8      0.49%
top (several units)        773      6,213.7      0.38%
reset synchronizers (3)    6        293.9        0.02%
total                      98,810   1,614,527.0  100%
=========================  =======  ===========  =======

The eight banks lie between 142,395 and 144,967 µm² each and the lanes between 34,032 and
34,450 µm².

Register groups
---------------

A combinational cell belongs to a group when every one of its loads is a data input of one of the
group's registers or a cell that already belongs to the group. Clock gates and macros are never
attributed, so the rest holds the gates, their enables and every cell shared between groups.

=====================  =========  =======  ===========  =======
group                  registers  cells    µm²          share
=====================  =========  =======  ===========  =======
queue registers        9,216      9,216    451,480.8    27.96%
entry selects                     40,816   382,312.6    23.68%
sample registers       384        384      18,811.7     1.17%
sample selects                    2,927    30,300.8     1.88%
lane pipelines         1,824      21,492   276,455.3    17.12%
the rest               5,928      23,975   455,165.9    28.19%
total                  17,352     98,810   1,614,527.0  100%
=====================  =========  =======  ===========  =======

The lane pipelines hold 89,397.3 µm² of registers and 187,057.9 µm² of their own logic. The rest
holds 290,463.7 µm² of other registers (bank gather, SRAM write data, capture, role state,
parameter and configuration sets), 161,340.2 µm² of logic and 3,362.1 µm² of 109 clock gates.

The same rule taken per read role shows that the roles are alike and that almost all of the
entry selects belong to one role each:

=====================  =========  =========  =========  ====================
part (µm²)             role 0     role 1     role 2     shared by the roles
=====================  =========  =========  =========  ====================
queue registers        150,493.6  150,493.6  150,493.6
entry selects          124,025.5  121,791.8  122,607.9  13,887.4
sample registers       6,270.6    6,270.6    6,270.6
sample selects         7,941.1    7,795.9    7,859.6    6,704.2
=====================  =========  =========  =========  ====================

Register cells
--------------

Synthesis maps every register to a plain flip-flop. All queue and sample registers are
sg13g2_dfrbpq_1 (48.99 µm²). 55 registers elsewhere were sized up to sg13g2_dfrbpq_2:

==================  ===============  ===============  ======
group               sg13g2_dfrbpq_1  sg13g2_dfrbpq_2  all
==================  ===============  ===============  ======
queue registers     9,216            0                9,216
sample registers    384              0                384
lane pipelines      1,801            23               1,824
other registers     5,896            32               5,928
total               17,297           55               17,352
==================  ===============  ===============  ======

A lane holds 228 registers, not the 170 that the area recovery plan (Where the area is) assumed,
which changes none of its conclusions.

Expected saving
---------------

With two read roles in place of three, a bank loses a third of its queue registers and of its
entry selects, and it gives the lane four samples in place of six, which takes a third of the
sample registers and sample selects. From the measured groups:

=====================  ===========  ===============
group                  measured     a third goes
=====================  ===========  ===============
queue registers        451,480.8    150,493.6
entry selects          382,312.6    127,437.5
sample registers       18,811.7     6,270.6
sample selects         30,300.8     10,100.3
total                               294,302.0
=====================  ===========  ===============

The die limit of 4,500,000 µm² needs at least 205,500 µm² of saving, or a synthesized area of at
most 1,409,000 µm². The measured groups give 294,300 µm², about 88,800 µm² more, and a synthesized
area of about 1,320,200 µm². Counting only the smallest role's own selects and sample selects
(nothing of the shared parts) still gives 286,400 µm². The entry selects are larger than the area
recovery plan's estimate of about 78,000 µm² for a third of them, so the saving is larger than its
estimate of about 246,000 µm².

Not measured
------------

The figures are from synthesis only. The logic shared by the roles (port rotation, pop and push
decode) and the lane's pair select will change with the RTL but are not counted in the saving. The
changed RTL's synthesis and breakdown will give the real figure.
