Scan shift timed with both clocks together
==========================================

In ``scan_shift`` the tester drives ``clk`` and ``apb_clk`` in phase at
40 ns.
The scan constraints had declared the two clocks unrelated, with a 20 ns
bound and no hold check in either direction.
That took away the one relation that the lockup latches exist for, and left
``scan_in`` of the chains that begin on ``apb_clk`` flip-flops timed only by
that bound.

The constraints now time the two shift clocks together: both are created
with the same 40 ns waveform, and the bounds and hold false paths between
them are gone.
The stitching of run ``handshake_reset`` puts ``apb_clk`` flip-flops at the
head of chains 3 (40 of 589) and 6 (99 of 588), each followed by its lockup
latch (``scan_lockup_3``, ``scan_lockup_6``), so ``scan_in[3]`` and
``scan_in[6]`` are budgeted on ``apb_clk`` and the other six on ``clk``.
Chain 7 holds only ``clk`` flip-flops in this layout.
The stitching step stops (``FLW-935``) if another chain begins on
``apb_clk``, so the constraints and the chains cannot part silently.

Contrary to what was expected, the ``scan_en`` case analysis does not cut
the functional crossings into the handshake registers.
The kit's Liberty gives the scan flip-flops' ``D`` setup and hold checks no
``SCE`` condition, so they stay timed with ``scan_en`` at 1.
With the clocks in phase, 82 paths from ``clk`` into ``apb_clk`` and 8 the
other way ended on ``D`` pins, and the worst of them, the acknowledge of the
status handshake into its first synchronizer stage, missed hold by 0.529 ns
at the slow corner.
These paths carry nothing in shift, because the cell's function is
``next_state : (SCE*SCD)+(SCE'*D)``.
The constraints therefore keep these ``D`` pins, and only those, to the
crossing bound of half the shift period from the other clock, with no hold
check.
The sign-off's ``constrained`` check asks for exactly that form, and failed
on a first try that cut them with full false paths.

Report lines
------------

``make scan-report`` times the routed layout of run ``handshake_reset``,
rebuilt from the same inputs (the sign-off read the same setup and hold
slack to the picosecond), with the flow's extraction, one corner a session
(``build/flow/reports/scan_shift_*``):

::

  # corner slow, scan_shift, lockup latches
  scan_lockup_3 D setup     19.297  u_apb.apb_pready$_DFF_PP0_/Q -> scan_lockup_3/D
  scan_lockup_3 Q setup     19.255  scan_lockup_3/Q -> u_frontend.u_packer.wr_data[23]$_DFFE_PP0P_/SCD
  scan_lockup_3 D hold       0.475  u_apb.apb_pready$_DFF_PP0_/Q -> scan_lockup_3/D
  scan_lockup_3 Q hold      19.910  scan_lockup_3/Q -> u_frontend.u_packer.wr_data[23]$_DFFE_PP0P_/SCD
  scan_lockup_6 D setup     19.338  u_apb.apb_prdata[29]$_DFF_PP0_/Q -> scan_lockup_6/D
  scan_lockup_6 Q setup     19.441  scan_lockup_6/Q -> g_worker[2].u_worker.u_sequencer.ahead[6]$_DFFE_PP0P_/SCD
  scan_lockup_6 D hold       0.421  u_apb.apb_prdata[29]$_DFF_PP0_/Q -> scan_lockup_6/D
  scan_lockup_6 Q hold      19.741  scan_lockup_6/Q -> g_worker[2].u_worker.u_sequencer.ahead[6]$_DFFE_PP0P_/SCD
  # corner slow, paths between clk and apb_clk
  clk     -> apb_clk max  RESET_B   11 paths  worst    4.982  rst_n -> u_apb.u_config_sender.u_ack_sync.stage1$_DFF_PP0_/RESET_B
  clk     -> apb_clk max  D         82 paths  worst   18.844  u_apb.u_status_sender.held[32]$_DFFE_PP_/Q -> u_apb.u_status_receiver.data_out[32]$_DFFE_PP0P_/D
  clk     -> apb_clk min  none
  apb_clk -> clk     max  RESET_B   11 paths  worst    6.375  apb_rst_n -> u_apb.u_config_receiver.u_toggle_sync.stage2$_DFF_PP0_/RESET_B
  apb_clk -> clk     max  D          8 paths  worst   19.003  u_apb.u_config_sender.held[5]$_DFFE_PP_/Q -> u_apb.u_config_receiver.data_out[5]$_DFFE_PP1P_/D
  apb_clk -> clk     max  SCD        2 paths  worst   19.255  scan_lockup_3/Q -> u_frontend.u_packer.wr_data[23]$_DFFE_PP0P_/SCD
  apb_clk -> clk     min  SCD        2 paths  worst   19.741  scan_lockup_6/Q -> g_worker[2].u_worker.u_sequencer.ahead[6]$_DFFE_PP0P_/SCD

At the fast corner the lockup latches give 19.557, 19.578, 0.166 and
19.896 ns (``scan_lockup_3``) and 19.577, 19.651, 0.144 and 19.838 ns
(``scan_lockup_6``) in the same order.
The paths between the clocks end only on the lockup latches' successors
(``SCD``), on the bounded ``D`` pins and on the reset pins, which keep
their own bound from the ports.

========================  ====================  ====================  ==================
Scan input                Clock                 Setup slow/fast (ns)  Hold slow/fast (ns)
========================  ====================  ====================  ==================
``scan_in[0]``            ``clk``               28.979 / 29.430       0.294 / 0.091
``scan_in[1]``            ``clk``               28.945 / 29.418       0.333 / 0.108
``scan_in[2]``            ``clk``               28.810 / 29.347       0.434 / 0.162
``scan_in[3]``            ``apb_clk``           28.999 / 29.436       0.445 / 0.159
``scan_in[4]``            ``clk``               28.994 / 29.442       0.283 / 0.085
``scan_in[5]``            ``clk``               28.959 / 29.422       0.310 / 0.099
``scan_in[6]``            ``apb_clk``           28.989 / 29.430       0.450 / 0.163
``scan_in[7]``            ``clk``               28.900 / 29.386       0.340 / 0.123
========================  ====================  ====================  ==================

The sign-off's timing checks on the same layout (``--only
crossings,slack,exceptions,constrained,sdc,clocks``) all passed:

::

  PASS  crossings    9 of 9 items passed, 37 s
          note: mode scan_shift only shifts scan chains, and was not searched
  PASS  slack        39 of 39 items passed, 117 s
  PASS  constrained  19 of 19 items passed, 228 s
  PASS  exceptions   3 of 3 items passed, 228 s
  hold/scan_shift/fast_1p32V_m40C | 0.029377 ns, g_worker[2].u_worker.staging[17]$_DFFE_PP0P_/Q to g_worker[2].u_worker.u_sram.u_macro/A_DIN[17]

==============================  ========================  ========================
Figure                          Before                    After
==============================  ========================  ========================
clocks in ``scan_shift``        unrelated, 20 ns bound    timed together, in phase
lockup latch hold (fast)        not timed                 0.144 ns into the latch,
                                                          19.838 ns out of it
``scan_in[3]``, ``[6]`` budget  on ``clk``, bound only    on ``apb_clk``, 0.159 ns
                                                          hold (fast)
``D``-pin crossings             bound, no hold            bound, no hold (90 pins
                                                          named)
exceptions in ``scan_shift``    4 between the clocks      4 on named ``D`` pins
==============================  ========================  ========================

Unchecked
---------

The sign-off does not search ``scan_shift`` for crossings, and does not
trace the chains; the own check ``scan-sim`` shifts every chain in
simulation without delays.
The lockup figures above come from the flow's single extraction, not from
the sign-off's.
