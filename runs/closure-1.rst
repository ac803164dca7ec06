closure-1: sign-off correlation, register copies and a clean-checkout sign-off
=============================================================================

From a clean clone of commit fbd1c40 in a folder of its own, with an empty build folder,
``make signoff`` rebuilt every stage, ran the whole sign-off and then the own checks (27 minutes
on this machine, 8 threads). It ended **SIGNOFF PASS** at level vfb, with the die-area goal met
(4,888,875 of at most 4,900,000 um2), the record check comparing against ``runs/signoff.csv``
of run rec1 (17 of 17 figures), and all seven own checks passed. The layout it built is
byte-identical to the one of rec1 and corr3 (same final DEF).


Layout tool commands in hooks
-----------------------------

The routed stages called three of the layout tool's own commands (the routed repair, the last
marker repair and the extraction rules) and the clock tree, placement repair and marker count used
options that OpenROAD lacks. Each now sits in a hook procedure of ``tools/layout_hooks.tcl`` with
its options, and ``flow/`` calls the hooks. The hooks change no command or option, so on their own
they leave the routed result as it was. They were not rebuilt alone: the flow was rebuilt to GDS
once with all the changes below, and the routed result moved because of those.

Flow against sign-off
---------------------

The flow extracted both corners with its nominal rules and the platform's via resistance of 2 ohm,
where the sign-off takes the LEF's 20 ohm and scales the nominal capacitance by 1.12 at the slow
corner and 0.88 at the fast one. On the long nets of vfb-2 the via resistance alone accounts for
most of the 1.6 times slower slew that the sign-off read. The flow now takes the LEF's cut
resistance everywhere, its estimates carry the corner scale, and the final stage reads OpenROAD's
extraction from the DEF (the sign-off's own) with the corner scale. The layout tool's extraction
with the same rules and cut resistances reads a median 3% more capacitance than OpenROAD's (95th
percentile 13%, clock nets 5%), and no option of its extraction changed that, so OpenROAD stands in
for the final extraction.

Correlation tables, flow against ``signoff run --only slack,electrical`` on the same layout
(``flow/correlate.tcl``, ``flow/correlation.py``). Slews and loads are the tightest pin against
its limit.

Before, the flow's nominal extraction on the layout of vfb-3 (commit c550bc0), against run corr0:

=====  ======================  =========  =========  ===============
mode   figure                  flow       sign-off   difference (ps)
=====  ======================  =========  =========  ===============
func   setup slow              0.505      0.353      +152           
shift  setup slow              2.350      2.139      +212           
func   hold fast               0.085      0.047      +38            
shift  hold fast               0.085      0.047      +38            
func   hold slow               0.199      0.221      -21            
shift  hold slow               0.199      0.221      -21            
func   worst slew slow         0.2327 ns  0.2448 ns  -5.0%          
func   worst capacitance slow  24.4 fF    27.03 fF   -9.7%          
=====  ======================  =========  =========  ===============

Now, on the closure layout (commit b0f7cda, rebuilt identically by the closure run), against run
corr3. The final stage's parasitics:

=====  ======================  =========  ========  ===============
mode   figure                  flow       sign-off  difference (ps)
=====  ======================  =========  ========  ===============
func   setup slow              0.574      0.575     -1             
shift  setup slow              2.425      2.425     -0             
func   hold fast               0.091      0.091     +0             
shift  hold fast               0.091      0.091     +0             
func   hold slow               0.191      0.191     +1             
shift  hold slow               0.191      0.191     +1             
func   worst slew slow         0.2331 ns  0.233 ns  +0.0%          
func   worst capacitance slow  25.3 fF    25.27 fF  +0.1%          
=====  ======================  =========  ========  ===============

The layout tool's own extraction with the kit's rules, the LEF's cut resistances and the corner
scale, as the routed stages report it:

=====  ======================  =========  ========  ===============
mode   figure                  flow       sign-off  difference (ps)
=====  ======================  =========  ========  ===============
func   setup slow              0.485      0.575     -89            
shift  setup slow              2.448      2.425     +23            
func   hold fast               0.094      0.091     +3             
shift  hold fast               0.094      0.091     +3             
func   hold slow               0.193      0.191     +2             
shift  hold slow               0.193      0.191     +2             
func   worst slew slow         0.2305 ns  0.233 ns  -1.1%          
func   worst capacitance slow  25.3 fF    25.27 fF  +0.1%          
=====  ======================  =========  ========  ===============

The five worst ends of each side, final stage against corr3:

func, setup at slow

========  =====================================  =======  ===========
worst of  endpoint                               flow ns  sign-off ns
========  =====================================  =======  ===========
sign-off  g_hyp[3].u_bank.capture[33]$_DFF_P_/D  0.574    0.575      
sign-off  g_hyp[3].u_bank.capture[37]$_DFF_P_/D  0.574    0.575      
sign-off  g_hyp[3].u_bank.capture[47]$_DFF_P_/D  0.575    0.576      
sign-off  g_hyp[3].u_bank.capture[44]$_DFF_P_/D  0.576    0.576      
sign-off  g_hyp[3].u_bank.capture[38]$_DFF_P_/D  0.576    0.576      
flow      g_hyp[3].u_bank.capture[37]$_DFF_P_/D  0.574    0.575      
flow      g_hyp[3].u_bank.capture[33]$_DFF_P_/D  0.574    0.575      
flow      g_hyp[3].u_bank.capture[47]$_DFF_P_/D  0.575    0.576      
flow      g_hyp[3].u_bank.capture[39]$_DFF_P_/D  0.576    0.576      
flow      g_hyp[3].u_bank.capture[44]$_DFF_P_/D  0.576    0.576      
========  =====================================  =======  ===========

shift, setup at slow

========  ======================================  =======  ===========
worst of  endpoint                                flow ns  sign-off ns
========  ======================================  =======  ===========
sign-off  u_regs.pending_east[41]$_DFFE_PP0P_/D   2.425    2.425      
sign-off  u_regs.pending_north[46]$_DFFE_PP0P_/D  2.442    2.442      
sign-off  u_regs.pending_east[39]$_DFFE_PP0P_/D   2.454    2.454      
sign-off  u_regs.pending_east[42]$_DFFE_PP0P_/D   2.462    2.462      
sign-off  u_regs.pending_north[41]$_DFFE_PP0P_/D  2.463    2.464      
flow      u_regs.pending_east[41]$_DFFE_PP0P_/D   2.425    2.425      
flow      u_regs.pending_north[46]$_DFFE_PP0P_/D  2.442    2.442      
flow      u_regs.pending_east[39]$_DFFE_PP0P_/D   2.454    2.454      
flow      u_regs.pending_east[42]$_DFFE_PP0P_/D   2.462    2.462      
flow      u_regs.pending_north[41]$_DFFE_PP0P_/D  2.463    2.464      
========  ======================================  =======  ===========

func, hold at fast

========  =========================================  =======  ===========
worst of  endpoint                                   flow ns  sign-off ns
========  =========================================  =======  ===========
sign-off  g_hyp[6].u_bank.u_sram.u_macro/A_REN       0.091    0.091      
sign-off  g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.095    0.095      
sign-off  u_recip.u_sram.u_macro/A_WEN               0.104    0.104      
sign-off  g_hyp[0].u_bank.u_sram.u_macro/A_WEN       0.106    0.106      
sign-off  u_geometry.u_sram.u_macro/A_MEN            0.110    0.110      
flow      g_hyp[6].u_bank.u_sram.u_macro/A_REN       0.091    0.091      
flow      g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.095    0.095      
flow      u_recip.u_sram.u_macro/A_WEN               0.104    0.104      
flow      g_hyp[0].u_bank.u_sram.u_macro/A_WEN       0.106    0.106      
flow      u_geometry.u_sram.u_macro/A_MEN            0.110    0.110      
========  =========================================  =======  ===========

shift, hold at fast

========  =========================================  =======  ===========
worst of  endpoint                                   flow ns  sign-off ns
========  =========================================  =======  ===========
sign-off  g_hyp[6].u_bank.u_sram.u_macro/A_REN       0.091    0.091      
sign-off  g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.095    0.095      
sign-off  u_recip.u_sram.u_macro/A_WEN               0.104    0.104      
sign-off  g_hyp[0].u_bank.u_sram.u_macro/A_WEN       0.106    0.106      
sign-off  u_geometry.u_sram.u_macro/A_MEN            0.110    0.110      
flow      g_hyp[6].u_bank.u_sram.u_macro/A_REN       0.091    0.091      
flow      g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.095    0.095      
flow      u_recip.u_sram.u_macro/A_WEN               0.104    0.104      
flow      g_hyp[0].u_bank.u_sram.u_macro/A_WEN       0.106    0.106      
flow      u_geometry.u_sram.u_macro/A_MEN            0.110    0.110      
========  =========================================  =======  ===========

func, hold at slow

========  =========================================  =======  ===========
worst of  endpoint                                   flow ns  sign-off ns
========  =========================================  =======  ===========
sign-off  g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.191    0.191      
sign-off  g_hyp[0].u_bank.entry[662]$_DFFE_PP_/SCD   0.225    0.224      
sign-off  u_loader.in_data[1]$_DFF_P_/D              0.297    0.297      
sign-off  u_loader.in_data[2]$_DFF_P_/D              0.319    0.318      
sign-off  u_loader.in_data[0]$_DFF_P_/D              0.320    0.319      
flow      g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.191    0.191      
flow      g_hyp[0].u_bank.entry[662]$_DFFE_PP_/SCD   0.225    0.224      
flow      u_loader.in_data[1]$_DFF_P_/D              0.297    0.297      
flow      u_loader.in_data[2]$_DFF_P_/D              0.319    0.318      
flow      u_loader.in_data[0]$_DFF_P_/D              0.320    0.319      
========  =========================================  =======  ===========

shift, hold at slow

========  =========================================  =======  ===========
worst of  endpoint                                   flow ns  sign-off ns
========  =========================================  =======  ===========
sign-off  g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.191    0.191      
sign-off  g_hyp[0].u_bank.entry[662]$_DFFE_PP_/SCD   0.225    0.224      
sign-off  u_loader.in_data[1]$_DFF_P_/D              0.297    0.297      
sign-off  u_loader.in_data[2]$_DFF_P_/D              0.319    0.318      
sign-off  u_loader.in_data[0]$_DFF_P_/D              0.320    0.319      
flow      g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  0.191    0.191      
flow      g_hyp[0].u_bank.entry[662]$_DFFE_PP_/SCD   0.225    0.224      
flow      u_loader.in_data[1]$_DFF_P_/D              0.297    0.297      
flow      u_loader.in_data[2]$_DFF_P_/D              0.319    0.318      
flow      u_loader.in_data[0]$_DFF_P_/D              0.320    0.319      
========  =========================================  =======  ===========

func, slew at slow (tightest pin against its limit)

========  ========================================  ========  ========
side      pin                                       value ns  slack ns
========  ========================================  ========  ========
flow      g_hyp[5].u_bank.u_sram.u_macro/A_ADDR[0]  0.2331    0.3621  
flow      g_hyp[2].u_bank.u_sram.u_macro/A_ADDR[7]  0.2311    0.3641  
flow      g_hyp[2].u_bank.u_sram.u_macro/A_ADDR[3]  0.2307    0.3645  
flow      u_recip.u_sram.u_macro/A_ADDR[6]          0.2303    0.3649  
flow      g_hyp[3].u_bank.u_sram.u_macro/A_ADDR[6]  0.223     0.3722  
sign-off  g_hyp[5].u_bank.u_sram.u_macro/A_ADDR[0]  0.233     0.3622  
========  ========================================  ========  ========

func, capacitance at slow (tightest pin against its limit)

========  ===================================  ========  ========
side      pin                                  value fF  slack fF
========  ===================================  ========  ========
flow      u_geometry.u_sram.u_macro/A_DOUT[0]  25.3      38.7    
flow      u_geometry.u_sram.u_macro/A_DOUT[7]  24.6      39.4    
flow      u_geometry.u_sram.u_macro/A_DOUT[4]  22.1      41.9    
flow      u_geometry.u_sram.u_macro/A_DOUT[3]  21        43      
flow      u_geometry.u_sram.u_macro/A_DOUT[8]  20.3      43.7    
sign-off  u_geometry.u_sram.u_macro/A_DOUT[0]  25.27     38.73   
========  ===================================  ========  ========


The final stage agrees with the sign-off to 1 ps on every figure. The layout tool's own extraction,
which the routed repair still uses, reads func setup 89 ps below the sign-off and shift setup
23 ps above it, and hold within 3 ps. The shift mode's worst end keeps 2.4 ns, so that difference
decides nothing; the func difference is on the safe side.

Each margin and cap was judged again:

==========================  ==================  ==================  ==========================================
stage, setting              before              now                 reason
==========================  ==================  ==================  ==========================================
placement, slew and load    20%                 none                estimates carry the slow corner's scale
clock tree, slew cap        0.8 ns              none                the cap treated the extraction mismatch
clock tree, slew and load   20%                 none                as at placement
clock tree, setup margin    0.05 ns             0.05 ns             routes run longer than the estimate
clock tree, hold margin     0.1 ns everywhere   0.03 ns, SRAM       the SRAM inputs lost up to 50 ps from
                                                inputs 0.1 ns       estimate to routes; elsewhere little
global route, slew cap      0.8 ns              none                as at the clock tree
global route, slew, load    20%                 12%                 the forecast is nominal, sign-off slow
                                                                    is 1.12 times the capacitance
global route, setup margin  0.05 ns             0.15 ns             nominal reads 132 ps better than sign-off
                                                                    at slow (vfb-3's layout)
global route, hold margin   0.1 ns everywhere   as at the tree      as at the tree
routed repair, slew cap     1.0 ns              none                as at the clock tree
routed repair, setup        0.02 ns             0.15 ns             its extraction is nominal, as above
routed repair, hold         0.1 ns              0.02 ns             nominal reads hold at fast within 10 ps
routed repair, limits       20%                 12%, and a round    a pin at 305 fF against 300 passed the
                                                on the corner       nominal repair; the round mends such pins
                                                parasitics          on the corner parasitics
==========================  ==================  ==================  ==========================================

With the caps gone, the worst slew at the slow corner is 1.67 ns (an inverter output in the slow corner, func mode); the tightest pin
against its limit is an SRAM address input at 0.233 of 0.595 ns, within the library's limits.

Register copies
---------------

The clone stage (``flow/clone.tcl``) runs after global placement on placement estimates at the
slow corner. It takes a register whose loads, through the netlist's buffers, exceed the fanout
limit of 8 or spread over more than 500 um, whose worst path through its output lies within
0.5 ns of the worst slack, whose input keeps 1 ns and which has a reset. Its buffer tree goes, its
loads are grouped by position (groups of at most 400 um, at most four), and each group away from
it gets a copy at the group's centre, placed in the scan chain right behind it. A register
without a reset is not copied, because copy and register would power up apart.

Stage report of the closure layout (placement estimates, before the placement's own repair; the
"after" slack of a register is read with its chain link to its copy still unbuffered):

::

  register                                                   fanout buffers  span um  Q slack
  g_hyp[3].u_bank.wr_valid$_DFF_PP0_                             14       2      603    0.649   before
  g_hyp[3].u_bank.wr_valid$_DFF_PP0_                              1        0    0.255   after
  g_hyp[3].u_bank.wr_valid$_DFF_PP0__clone1                      13       80    4.199   after
  g_hyp[3].u_lane.tag[7]$_DFF_PP0_                                9       1       89    0.749   before
  g_hyp[3].u_lane.tag[7]$_DFF_PP0_                                4       19    0.738   after
  g_hyp[3].u_lane.tag[7]$_DFF_PP0__clone1                         5       61    1.104   after
  g_hyp[4].u_lane.tag[7]$_DFF_PP0_                                9       1       32    0.874   before
  g_hyp[4].u_lane.tag[7]$_DFF_PP0_                                5       16    0.795   after
  g_hyp[4].u_lane.tag[7]$_DFF_PP0__clone1                         4        9    1.240   after
  g_hyp[7].u_lane.tag[7]$_DFF_PP0_                                9       1       21    0.877   before
  g_hyp[7].u_lane.tag[7]$_DFF_PP0_                                5       12    0.864   after
  g_hyp[7].u_lane.tag[7]$_DFF_PP0__clone1                         4        5    1.133   after
  g_hyp[1].u_lane.tag[7]$_DFF_PP0_                                9       1       42    0.908   before
  g_hyp[1].u_lane.tag[7]$_DFF_PP0_                                4       27    0.919   after
  g_hyp[1].u_lane.tag[7]$_DFF_PP0__clone1                         5        8    1.643   after
  g_hyp[6].u_bank.wr_commit$_DFF_PP0_                             4       0      838    0.922   before
  g_hyp[6].u_bank.wr_commit$_DFF_PP0_                             2        3    2.478   after
  g_hyp[6].u_bank.wr_commit$_DFF_PP0__clone1                      1        0    1.598   after
  g_hyp[6].u_bank.wr_commit$_DFF_PP0__clone2                      1        0    3.250   after
  g_hyp[4].u_bank.wr_commit$_DFF_PP0_                             3       0      687    0.931   before
  g_hyp[4].u_bank.wr_commit$_DFF_PP0_                             2        3    2.762   after
  g_hyp[4].u_bank.wr_commit$_DFF_PP0__clone1                      1        0    1.426   after
  setup WNS    0.477 ->    0.255 ns
  setup TNS    0.000 ->    0.000 ns
  cells     113024 -> 113026; buffers removed 6


Final slack through each register's output at the slow corner, against a rebuild with the stage
set to copy nothing (``CLONE_SLACK_WINDOW=-1``, same global placement):

===================================  ============  ===================
register                             no copies ns  register, copies ns
===================================  ============  ===================
g_hyp[1].u_lane.tag[7]$_DFF_PP0_     1.107         1.012, 1.695       
g_hyp[3].u_bank.wr_valid$_DFF_PP0_   1.248         1.273, 4.906       
g_hyp[3].u_lane.tag[7]$_DFF_PP0_     0.787         0.751, 1.093       
g_hyp[4].u_bank.wr_commit$_DFF_PP0_  1.056         2.249, 1.337       
g_hyp[4].u_lane.tag[7]$_DFF_PP0_     0.892         0.899, 1.198       
g_hyp[6].u_bank.wr_commit$_DFF_PP0_  0.836         2.244, 1.712, 3.099
g_hyp[7].u_lane.tag[7]$_DFF_PP0_     1.101         1.076, 1.229       
===================================  ============  ===================


The copies gained on the write-commit registers of banks 4 and 6 and on the write-valid register of
bank 3, and were neutral to slightly worse on the lane tag registers. The worst paths of the
design run through none of these registers, so the difference in worst slack between the two
rebuilds (+0.574 against +0.532 ns) is the placement's own variation rather than a gain of the
copies. Cells: 119,708 against 119,663; cell area 2,031,152 against 2,033,926 um2.

Ten most heavily loaded registers at the clone stage:

::

  register                                                   fanout buffers  span um  Q slack  D slack ports reset
  g_hyp[1].u_bank.fetch_zero[3]$_DFF_PP0_                        65      11     1412    2.116    6.973     0   yes
  g_hyp[4].u_bank.fetch_zero[3]$_DFF_PP0_                        52       9      582    2.276    7.068     0   yes
  g_hyp[3].u_lane.pair_low$_DFF_P_                               34       5      154    4.664    2.023     0    no
  g_hyp[2].u_lane.pair_low$_DFF_P_                               32       5      180    4.590    2.924     0    no
  u_geometry.step[0]$_DFFE_PP0P_                                 32       4      177    2.169    5.691     0   yes
  g_hyp[0].u_bank.wr_valid$_DFF_PP0_                             31       4      584    1.870    2.225     0   yes
  g_hyp[5].u_lane.pair_low$_DFF_P_                               31       4      105    4.468    3.271     0    no
  g_hyp[6].u_bank.role_sweep[8]$_DFFE_PP1P_                      30       4      262    2.336    5.009     0   yes
  g_hyp[1].u_bank.role_sweep[0]$_DFFE_PP1P_                      29       4      177    1.798    5.464     0   yes
  g_hyp[5].u_bank.role_sweep[8]$_DFFE_PP1P_                      28       4      422    2.394    4.230     0   yes


None of these is copied: their worst paths keep over 1 ns of slack, since they are control
registers (fetch, role and write-step flags) whose loads are near and whose paths are short.

The copies join the scan chains, so the chain check counts them out of the balance
(2,458 to 2,459 flops without the 8 copies), and the scan shift through every chain passes. The
equivalence check folds each copy into its register once it has shown that the copy shares every
input but the scan input with it (see the verification notes); the sign-off's rtl, equiv and
structure checks pass with the copies in place.

Cell growth
-----------

From the stage databases (``flow/cell_growth.tcl``, ``flow/cell_growth.py``), fill excluded.
Synthesized: 103,054 cells, 1,653,038 um2.

======================  ===========  =========  =============  ===========
class                   vfb-3 cells  vfb-3 um2  closure cells  closure um2
======================  ===========  =========  =============  ===========
scan swap               0            +251,853   0              +251,853   
port buffers            +189         +1,629     +193           +1,497     
electrical repair       +4,027       +37,059    +1,312         +10,480    
clock tree              +6,024       +70,990    +3,748         +46,857    
hold, SRAM inputs       +1,106       +15,324    +1,215         +18,830    
hold, scan links        +294         +2,273     +9             +65        
hold, other             +1           +7         0              0          
setup repair, buffers   +11,857      +67,583    +8,175         +33,349    
setup repair, gates     +198         +1,167     +66            +267       
setup repair, resizing  0            +10,560    0              +517       
antenna diodes          +47          +256       +57            +310       
tie cells               +1,877       +13,623    +1,877         +13,623    
register copies         0            0          +2             +466       
routed ECO              +11          +78        0              0          
total                   +25,631      +472,403   +16,654        +378,114   
======================  ===========  =========  =============  ===========

Final databases: 128,685 cells and 2,125,441 um2 on vfb-3, 119,708 cells and 2,031,152 um2 on the
closure layout (+24.9% and +16.2% in cells, +28.6% and +22.9% in area).


The causes found and removed:

* Scan-link hold buffers: 292 of the 300 links that got one crossed between clock-gate branches,
  where the 5% on-chip variation of the unshared branches adds about 86 ps to the hold check,
  and the repair aimed every end at 0.1 ns. The chains now take one branch at a time, and the
  0.1 ns hold margin stays at the SRAM inputs, its reason. 294 became 9.
* Electrical buffers that only the slew caps and the 20% margins asked for: 4,027 became 1,312.
* The clock tree shrank from 6,024 to 3,748 buffers, since the chain order keeps each branch's
  flops together in placement as well.
* Setup repair buffers fell from 11,857 to 8,175 and resizing from 10,560 to 517 um2.

Left as they are: the scan swap (the scan twins are larger, 67% of the growth), the clock tree,
the hold buffers at the SRAM inputs (1,215, which their slow hold tables need) and 1,877 tie cells.
Every tied SRAM input (the test and mask pins) gets a tie next to its pin, which keeps the
constant nets short; sharing them would run constant wires along the macro edges.

Pending list and constraints
----------------------------

The row ``limits-cells`` named no failing check. The ``cells`` setting is the basis of the
sign-off's size check (at most 1.5 times it), so the row is gone; the README's size row gives the
planned count of the specification and the measured ones. Each mode's SDC gives its two
case-analysis lines one comment.

Closure run
-----------

::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no lock beside the clean clone, so nothing was compared)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  bench        16 of 16 items passed, 108 s
  PASS  antenna      1 of 1 items passed, 146 s
  PASS  crossings    5 of 5 items passed, 175 s
  PASS  grid         7 of 7 items passed, 185 s
  PASS  placement    3 of 3 items passed, 243 s
  PASS  parasitics   3 of 3 items passed, 265 s
  PASS  electrical   19 of 19 items passed, 272 s
  PASS  corners      12 of 12 items passed, 275 s
  PASS  slack        39 of 39 items passed, 276 s
  PASS  coverage     3 of 3 items passed, 288 s
  PASS  constrained  19 of 19 items passed, 457 s
  PASS  macros       15 of 15 items passed, 458 s
  PASS  exceptions   3 of 3 items passed, 458 s
  PASS  clocks       16 of 16 items passed, 485 s
  PASS  sdc          23 of 23 items passed, 491 s
  PASS  power        4 of 4 items passed, 664 s
  PASS  routing      6 of 6 items passed, 716 s
  PASS  equiv        6 of 6 items passed, 1131 s
  PASS  drc          3 of 3 items passed, 1185 s
  PASS  lvs          12 of 12 items passed, 1190 s
  PASS  gatesim      24 of 24 items passed, 1219 s
  PASS  ir           2 of 2 items passed, 1227 s
  PASS  mutants      2 of 2 items passed, 1317 s
  PASS  rtl          7 of 7 items passed, 1353 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cells_per_kcycle=1000 bench_latency_cycles=14 synth_cells=1.0305e+05 die_area_um2=4.8889e+06 core_area_um2=4.8136e+06 cell_area_um2=2.0312e+06 wire_length_um=7.856e+06 power_mw=63.467 period_ns=8 setup_slack_ns=0.57452 hold_slack_ns=0.091151 timed_endpoints=76218 exceptions=16 excepted_endpoints=6334 max_delays_ns=26
  SIGNOFF PASS vfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks:

::

  check-scan: PASS 17359 of 17359 scan flops on 8 chains, longest 2461 cycles; SCAN PASS (4 s)
  check-xprop: PASS rtl: XPROP PASS: 16 control outputs known; netlist: XPROP PASS: 16 control outputs known (3 s)
  check-clock-slew: PASS SRAM clock pins worst 0.066 ns (at most 0.2) at u_geometry.u_sram.u_macro/A_CLK func slow, clock tree worst 0.222 ns (func slow), no -clock_path limit in the SDC (10 s)
  check-port-clocks: PASS worst clk func slow skew 0.076 ns of 0.500 at u_geometry.sram_din[27]$_DFFE_PP_/CLK, 197 registers, insertion 2.046 ns (11 s)
  check-topmetal2: PASS 0 TopMetal2 shapes and 21572 TopMetal1 shapes, 0 TM2.bR violations (4 s)
  check-latency: PASS latency 14 cycles, constant, at most 16 (43 s)
  check-floorplan-final: PASS 83 passed, 0 failed (1 s)
  7 passed, 0 failed

The lock check found nothing to compare in the clean clone's folder and was not applicable
there; it passed in run rec1 on the same files.

The shift mode's hold ends are those of func (the same worst ends within 0.1 ps), and its fast
corner setup keeps 5.96 ns.

Setup, func, slow (from the sign-off's timing tables):

========  =====  =====================================  =========================================
slack ns  check  endpoint                               startpoint
========  =====  =====================================  =========================================
0.575     setup  g_hyp[3].u_bank.capture[33]$_DFF_P_/D  g_hyp[3].u_bank.u_sram.u_macro/A_DOUT[33]
0.575     setup  g_hyp[3].u_bank.capture[37]$_DFF_P_/D  g_hyp[3].u_bank.u_sram.u_macro/A_DOUT[37]
0.576     setup  g_hyp[3].u_bank.capture[47]$_DFF_P_/D  g_hyp[3].u_bank.u_sram.u_macro/A_DOUT[47]
0.576     setup  g_hyp[3].u_bank.capture[44]$_DFF_P_/D  g_hyp[3].u_bank.u_sram.u_macro/A_DOUT[44]
0.576     setup  g_hyp[3].u_bank.capture[38]$_DFF_P_/D  g_hyp[3].u_bank.u_sram.u_macro/A_DOUT[38]
========  =====  =====================================  =========================================

Setup, shift, slow (from the sign-off's timing tables):

========  =====  ======================================  ================================
slack ns  check  endpoint                                startpoint
========  =====  ======================================  ================================
2.425     setup  u_regs.pending_east[41]$_DFFE_PP0P_/D   u_ring.xfer_space[1]$_DFFE_PP_/Q
2.442     setup  u_regs.pending_north[46]$_DFFE_PP0P_/D  u_ring.xfer_space[1]$_DFFE_PP_/Q
2.454     setup  u_regs.pending_east[39]$_DFFE_PP0P_/D   u_ring.xfer_space[1]$_DFFE_PP_/Q
2.462     setup  u_regs.pending_east[42]$_DFFE_PP0P_/D   u_ring.xfer_space[1]$_DFFE_PP_/Q
2.464     setup  u_regs.pending_north[41]$_DFFE_PP0P_/D  u_ring.xfer_space[1]$_DFFE_PP_/Q
========  =====  ======================================  ================================

Hold, func, fast (from the sign-off's timing tables):

========  =====  =========================================  ==================================
slack ns  check  endpoint                                   startpoint
========  =====  =========================================  ==================================
0.091     hold   g_hyp[6].u_bank.u_sram.u_macro/A_REN       g_hyp[6].u_bank.sram_ren$_DFF_P_/Q
0.095     hold   g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  scan_in[2]
0.104     hold   u_recip.u_sram.u_macro/A_WEN               u_recip.sram_wen$_DFF_P_/Q
0.106     hold   g_hyp[0].u_bank.u_sram.u_macro/A_WEN       g_hyp[0].u_bank.sram_wen$_DFF_P_/Q
0.110     hold   u_geometry.u_sram.u_macro/A_MEN            u_geometry.sram_men$_DFF_P_/Q
========  =====  =========================================  ==================================

Hold, func, slow (from the sign-off's timing tables):

========  =====  =========================================  ==============
slack ns  check  endpoint                                   startpoint
========  =====  =========================================  ==============
0.191     hold   g_hyp[1].u_bank.entry[1116]$_DFFE_PP_/SCD  scan_in[2]
0.224     hold   g_hyp[0].u_bank.entry[662]$_DFFE_PP_/SCD   scan_in[1]
0.297     hold   u_loader.in_data[1]$_DFF_P_/D              prior_tdata[1]
0.318     hold   u_loader.in_data[2]$_DFF_P_/D              prior_tdata[2]
0.319     hold   u_loader.in_data[0]$_DFF_P_/D              prior_tdata[0]
========  =====  =========================================  ==============

Figures beside vfb-3 (commit c550bc0):

======================  ==============  ==============
figure                  vfb-3           closure-1
======================  ==============  ==============
setup slack, slow       +0.353 ns       +0.575 ns
shift setup, slow       +2.139 ns       +2.425 ns
hold slack              +0.047 ns       +0.091 ns
placed cells            128,685         119,708
cell area               2.125 mm2       2.031 mm2
utilization, placed     71.8%           69.8%
wire length             11.40 m         7.86 m
power, workload         72.1 mW         63.5 mW
IR drop VDD / VSS       0.065 / 0.062%  0.090 / 0.080%
clock slew, typical     76.9 ps         76.7 ps
port register skew      0.179 ns        0.078 ns
die area                4,888,880 um2   4,888,875 um2
coverage lines/branch   99.1 / 98.8%    99.1 / 98.8%
mutants all/control     27/30, 18/20    27/30, 18/20
======================  ==============  ==============

Not run: the kit's extra DRC rules (left out of the whole run as before; run drc-extra covered
them on vfb-3's layout only) and the density rules (no metal fill).

