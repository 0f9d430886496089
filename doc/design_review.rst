Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it.
Each finding below was shown on a failing case, the plan was corrected, and
each correction is covered by the named test or run.

====  ========================================================  ========  ===============================================================  ==============================================
ID    Failing case                                              Severity  Fix                                                              Test or run
====  ========================================================  ========  ===============================================================  ==============================================
R1    A sample write in a CPM pass stalls all workers. On the   high      Each worker SRAM has its own clock gate, enabled by a worker     ``tb`` run ``test=workload`` (sample writes
      worker's gated clock the write is lost; on a free clock             access without a stall or by a sample write. In a stall the      land in CPM passes, packets bit-exact); ``worker_tb``
      the held workers repeat their read and ``A_DOUT`` moves             other SRAMs have ``A_MEN`` low, ``A_REN`` is low for sample      with a stall at every one of 528 cycle offsets
      one read early.                                                     writes, ``A_DOUT`` registers and the sequencer are held, and     of a CPM forward and backward pass
                                                                          every write path has the same latency.
R2    Two ``CONFIG`` writes during a core reset toggle 0, 1, 0  high      Each side resends its whole set after a reset, and status        ``tb`` runs ``test=core_reset_odd``,
      and the core misses both; an APB reset alone leaves the             waits for acknowledge. First built with out-of-reset levels,     ``test=core_reset_even``,
      core on a value that depends on the toggle parity.                  now with the shared handshake reset of R10.                      ``test=apb_reset_odd``, ``test=apb_reset_even``
R3    A ``CONFIG`` write in mid-decode reaches the decoder's    medium    A context of descriptor, configuration and estimates is taken    ``tb`` run ``test=config_change``
      start of burst n+1 but not the front end's, and burst               at the first sample, belongs to the sample buffer and swaps
      n+1's estimates overwrite burst n's status.                         with it.
R4    A core reset alone empties the descriptor queue and       medium    ``smp_sob`` starts a burst only with a descriptor queued and     ``tb`` run ``test=malformed``; the integration
      every later burst takes the wrong descriptor; an early              takes exactly one; a burst ends at 2,112 samples, ``smp_eob``    notes tie ``rst_n`` to the scheduler's and
      ``smp_eob`` swallows the next burst's start.                        or the next ``smp_sob``; short bursts are padded and flagged;    channelizer's resets
                                                                          stray samples are dropped and counted; the status echoes the
                                                                          tag.
R5    The sizing rule could keep a two-worker build that        medium    Both counts are recorded and ``WORKERS`` is 4, the only value    synthesis at ``WORKERS`` = 2 and 4
      misses throughput (about 17,500 cycles a burst).                    that meets throughput.                                           (``runs/``); ``bench_burst_cycles`` from
                                                                                                                                           ``test=workload``
R6    Synthesis could gate the decision buffer with             medium    Every clock gate is an ``sg13g2_slgcp_1`` behind the wrapper     ``scripts/check_floorplan.py`` lists every
      ``sg13g2_lgcp_1``, which has no test enable, so chains              with its test enable on ``scan_en``, and synthesis infers no     clock gate with its test-enable net; scan
      drop bits in scan shift.                                            other kind.                                                      shift simulation through every chain
====  ========================================================  ========  ===============================================================  ==============================================

The review also recomputed and found sound: contention freedom of the
interleaver for any odd multiplier with contiguous banks, the read bound
with five register stages and one stall, the memory map, the throughput
budget (9,316 cycles at worst), the outline, the pin counts against the
edge lengths, the port budgets, the state-metric loop and the static IR
drop.
Two figures of the plan were corrected: the worker SRAM read path leaves
about 1.0 ns after scan-flop setup, and hold into the SRAMs at the fast
corner needs one or two delay cells an input.

Further cases
-------------

Three more cases were worked through the plan later, and a fourth came up
while testing the third.
Each held for the plan as written, and each is now settled in the interface
specification and run by the named test.

====  ========================================================  ========  ===============================================================  ==============================================
ID    Case                                                      Severity  Outcome                                                          Test or run
====  ========================================================  ========  ===============================================================  ==============================================
R7    Back-pressure holds packet n in the one decision buffer   high      Already handled: burst control starts the last code pass only    ``tb`` run ``test=output_hold``
      while burst n+1 decodes, so its last code pass could                once the previous status word has been taken, and the status     (``out_tready`` low for 20,000 cycles after
      overwrite the rest of packet n, and a status word read              word is copied into ``u_output`` when its packet starts. The     five words); assertion ``a_decisions_wait``
      from a released context could carry a later tag.                    specification now says so.                                       in ``u_output``
R8    A core reset in mid-packet leaves the packet processor    medium    An integration rule: the packet processor's stream input         ``tb`` run ``test=core_reset_odd`` (reset
      with an open packet, which it joins with the next one.              resets with ``rst_n`` and drops a packet without                 after six of 17 words, the next packet
                                                                          ``out_tlast``. Now also in the interface specification.          intact)
R9    One side held in reset for several bursts: the other      high      Already handled (R2): the receiver ignored the toggle while      ``tb`` runs ``test=core_reset_odd``,
      side reloads reset values or keeps its own, depending               the sender's level was low, and the toggle passed one stage      ``test=core_reset_even``,
      on the parity of earlier transfers.                                 more than the level. The specification now states that the       ``test=apb_reset_odd``,
                                                                          last values stay until the resend. The levels gave way to R10.   ``test=apb_reset_even`` (each pair differs by
                                                                                                                                           one transfer)
R10   A reset of minimum width while an update crosses: the     high      Either reset now clears both ends of both handshakes at once,    ``crossing_tb`` (``apb_regs`` alone): 300
      sender returns to toggle 0, then meets the acknowledge              through ``reset_sync`` on each clock. The held data have no      minimum-width resets a seed with an update in
      of its last update and takes it for the first resend,               reset, each receiving register keeps its value through the       flight and a change right after release;
      so the status registers keep stale values. Seen in                  other side's reset, and each sender resends once after the       every one settles on the sender's value
      7 to 13 of 300 such resets.                                         release.
====  ========================================================  ========  ===============================================================  ==============================================

Closure findings
----------------

Three more findings came from the constraints, the floorplan and the run
records of the signed-off block, and each changed how the block meets the
chip.
R14 came from the reset paths of the released RTL and changed the
handshakes' resets in both blocks.

====  ========================================================  ========  ===============================================================  ==============================================
ID    Finding                                                   Severity  Fix                                                              Test or run
====  ========================================================  ========  ===============================================================  ==============================================
R11   In scan shift the two clocks were declared unrelated,     high      Both shift clocks are timed together, in phase. ``scan_in[3]``   run ``scan_shift`` (``make scan-report``):
      so nothing timed the lockup latches, and ``scan_in[3]``             and ``scan_in[6]`` count from ``apb_clk``, and the stitching     lockup latches at both corners; sign-off
      and ``[6]`` only by a crossing bound.                               stops if another chain begins on it. The functional ``D``-pin    ``constrained``, ``slack``, ``exceptions``
                                                                          crossings, which the kit's Liberty does not cut with
                                                                          ``scan_en``, keep a bound without hold.
R12   The static drop was fed over the whole length of every    medium    The integration notes state the chip's TopMetal2 grid (10 um     run ``chip_feed``: 0.105% VDD, 0.100% VSS
      TopMetal1 strap, a feed that the chip will not give.                straps across, VDD and VSS alternating every 100 um), and the
                                                                          sign-off feeds the block where those straps cross its own.
R13   The block had no decoupling capacitance, on a rule        medium    2.2 nF of decap cells are placed before detailed routing, at     run ``decap``: kit deck and router clean,
      (M1.b beside decap cells) that no run had shown.                    the SRAM pin edges, along the clock tree and in the narrowest    timing unchanged; ``scripts/decap_abutment.py``
                                                                          gaps.
R14   A reset of one side alone reached the other side's        high      Each end takes either reset through a ``reset_sync`` and a       ``crossing_tb``: in every test each receiving
      receiving end at once: when ``apb_rst_n`` fell just                 ``sync_2ff`` on its own clock, on assertion as well as release.  end may change only on its clock's edges, and
      before the ``clk`` edge that loads the core's CONFIG                The core end leaves its reset only once the APB end has          test ``reset_edges`` drops the other side's
      copy, the copy's load enable changed inside that edge's             answered from inside it, and a sender keeps its held data in     reset in the cycle before a load; the previous
      setup window, and the copy, which only the core reset               reset. A receiver stops taking copies one edge before its own    RTL fails every reset phase (``make
      clears, could keep a torn word until the resend. The                end's reset, because a sender's own reset still tears its held   crossing-case``); ``make reset-edge-sim``, a
      status copy, behind a clock gate on the same enable, had            data at once. The resend bounds are restated (interface          timing simulation of the layout, sweeps both
      the same fault with ``rst_n``. Zero-delay simulation did            specification, Resets).                                          resets against the loads and the sends
      not show it.
====  ========================================================  ========  ===============================================================  ==============================================

Speed grade findings
--------------------

A plan for a faster grade in the released outline was reviewed by reading,
against the requirements, the released run records and the kit's SRAM
models.
Its findings set the grade at 140 MHz with the external delays kept in
nanoseconds (specification, Speed grades).

====  ========================================================  ========  ===============================================================  ==============================================
ID    Failing case                                              Severity  Fix                                                              Test or run
====  ========================================================  ========  ===============================================================  ==============================================
S1    At 6.666 ns the period is shorter than the worker         high      The grade's period stays above the worst characterized access:   run ``grade140`` (``make branch-report``):
      SRAM's slow-corner clock-to-output (6.31 to 6.73 ns);               7.142 ns, 0.41 ns above it. The specification states the rule    each worker SRAM's access at its layout's
      useful skew would let static timing pass while the                  and the figure.                                                  slew and load, 6.45 ns at the slow corner,
      macro starts an access before the last one ends.                                                                                     in the specification's budget
S2    The single-cycle loops (state metrics, CORDIC step,       high      At 7.142 ns they keep one cycle an iteration; a loop that        run ``grade140``: the first 140 MHz placement
      NCO accumulator) miss at 6.666 ns; a pipeline stage                 missed would be restructured bit-exact against the model.        lists the loops (+0.71, +0.44, +0.88 ns) and
      does not help a recursion, and a two-cycle CORDIC step              None missed, so the RTL is unchanged.                            ``make branch-report`` the final layout's; the
      lengthens the estimation pause at ``smp_ready``.                                                                                     locked testbench's runs pass unchanged
S3    Scaling the sample budget with the period assumes a       high      Every external delay keeps its nanoseconds in the 140 MHz        sign-off ``pirita_demod_140`` port items;
      faster channelizer: at 65% of 6.666 ns ``smp_ready``                limits and constraints: samples 5.4, descriptors 3.75, stream    the hand-off SDCs of both grades carry the
      would sign off against 4.333 ns and miss on the chip.               3.3, APB 9 ns.                                                   same external delays (``make check-views``)
S4    Useful skew counted without its costs: paths leaving a    medium    A late branch for the SRAM read registers alone, about 0.6 ns    run ``grade140``: arrivals of the read
      later register lose the time, hold into it shrinks,                 after ``A_CLK`` (``flow/read_branch.tcl``), scan hops into it    registers and SRAM clock pins, slack of the
      the insertion delay moves, and ``A_MEN``, ``A_WEN``,                behind the same delay cells, the control pins reported on their  paths leaving the read registers, setup and
      ``A_REN`` need up to 0.97 ns of setup.                              own lines; the integration notes give the new insertion delays   hold at ``A_MEN``, ``A_WEN``, ``A_REN`` and
                                                                          for both grades.                                                 scan hold into the read registers, at both
                                                                                                                                           corners
S5    A bank read keeps little room once the stall's enable     medium    At 140 MHz the bank read keeps over 1 ns, and each bank's        run ``grade140``: bank clocks against their
      mux is counted, and fails if the bank clock comes later             ``A_CLK`` is reported against its read register's clock. The     read registers' at both corners; the
      than its read register's; the status crossing bound of              interface specification restates the status bound for each       interface specification's status crossing
      16 ``clk`` + 4 ``apb_clk`` cycles does not hold at the              grade from both clocks' cycles.                                  bound, worked out for both grades
      faster clock with a late synchronizer sample.
====  ========================================================  ========  ===============================================================  ==============================================

Spare cell and ECO findings
---------------------------

A plan for spare cells in the base layers and a metal-only ECO flow was
reviewed by working its trial changes through the released layout on
paper.
Its findings shaped the cluster mix, the fanout headroom and the ECO flow
(the floorplan document, Spare cells, and the metal-only ECO flow).

====  ========================================================  ========  ===============================================================  ==============================================
ID    Failing case                                              Severity  Fix                                                              Test or run
====  ========================================================  ========  ===============================================================  ==============================================
E1    Status bit 23 is a constant 0, so copying its whole       high      The patch is cut at every net proved equal to a base net         run ``eco_status_bit23``: one spare flop and
      fan-in cone maps the output unit's word multiplexer,                (``scripts/eco/patch.py``), so only new logic is mapped; a used  two ``mux2_1`` from clusters c45 and c49,
      its load enable and ``out_tready`` onto about 18                    spare flop takes the register's synthesized name.                44 to 96 um from their connections;
      ``mux2_1`` up to 800 um apart, and the rebuilt enable                                                                                ``out_tready`` keeps +0.179 ns at 140 MHz
      lands on the 140 MHz grade's worst path.                                                                                             before and after; its sign-off at both grades
E2    A net that gains a load and is rerouted whole loses its   high      Every wire of the base is held; only the new pieces are          runs ``eco_status_bit23`` and ``eco_adin_hold``:
      upper-metal wiring, so ``[frozen]`` fails on the held               routed, on Metal1 to Metal3 in a scratch layout where every      the per-layer GDS comparison shows Metal1,
      layers; kept, a new branch may carry only 220 to                    other net is special; a pin that leaves a net takes the net's    Via1, Metal2, Via2 and Metal3 alone changed;
      390 um of Metal2 under the antenna ratio, with diodes               dead-ended wiring on those layers with it; each cluster          ``frozen`` with Via3 to TopMetal2 held and
      barred.                                                             carries two unconnected ``antennanp`` for new wiring.            ``antenna`` pass at both grades; the functional
                                                                                                                                           trial used one spare diode on the clock tap
E3    Every net that an ECO taps is at the fanout limit of 8,   high      Repair and synthesis work to a fanout of 7 (``set_max_fanout``)  run ``spares``: ``make fanout-report`` gives 7
      so a spare flop's clock on a leaf, or a tap on an                   and the tree's leaves take 7 sinks; a net that needs two new     at most on data, reset, scan-enable and clock
      enable or reset, is a ninth load, and no buffer can be              loads is split with a spare ``buf_4``.                           leaves; the trials' ``electrical``, ``clocks``
      added in metal.                                                                                                                      and fast hold pass, and the ECO report gives
                                                                                                                                           each tapped net's loads (clock leaf 7 to 8)
E4    The floorplan check counts every ``sdfrbp_1`` as a scan   medium    Spares are created after global placement, stitching and the     ``make spare-check-cases`` (a real flop
      flop on no chain, CI's timing check fails on the tied               port buffers and written to the spare list; the checks exempt    unstitched, a real flop with a tied clock, a
      clocks' unclocked registers, and spares made before                 exactly the listed flops once their inputs are found tied, and   spare not tied off, each still fails); CI with
      stitching stop the stitcher.                                        a used spare flop is reported unscanned.                         the spare stage in
E5    With no delay cell, hold at a re-driven worker SRAM       medium    Each cluster holds a ``dlygate4sd3_1`` and a second ``buf_4``;   run ``eco_adin_hold``: a spare delay cell
      input (0.34 to 0.41 ns needed) takes ten ``inv_2``                  the ECO report gives fast hold on every patched path, and a      before worker 0's ``A_DIN[55]`` takes its fast
      from five clusters, and a status-bit trial would not                second trial re-drives one worker SRAM ``A_DIN`` bit through a   hold from +0.035 to +0.280 ns; its sign-off at
      show it.                                                            spare.                                                           both grades
====  ========================================================  ========  ===============================================================  ==============================================

Preamble-absent flag findings
-----------------------------

A plan for the ``no_preamble`` status bit of release 2.2 was reviewed by
working its cases through release 2.1's design, test cases and scan chains.
Its findings made the bit a metal-only ECO on the frozen design, set the
rule and the tests around the threshold, and fixed how new flops join the
scan chains (specification, Preamble-absent flag).

====  ========================================================  ========  ===============================================================  ==============================================
ID    Failing case                                              Severity  Fix                                                              Test or run
====  ========================================================  ========  ===============================================================  ==============================================
N1    Editing ``rtl/``, the testbench, the test cases and both  high      The frozen design stays as released 2.1, testbench lock          ``make`` on a clean clone gives release 2.1's
      grades' configurations, with the testbench unlocked,                included. The RTL, testbench and case changes are patches in     DEF checksum; ``signoff lock``;
      changes the frozen design. ``make`` on the release                  ``eco/no_preamble`` applied to a copy, the model takes the flag  ``git diff 6ca16ce -- rtl tb tests/cases`` is
      checkout then lays out the changed RTL from scratch, so             as an option, and each grade has an ECO sign-off configuration   empty; ``make signoff`` (run
      CI's placement, the floorplan check and the views judge             with the same limits and a ``[frozen]`` table.                   ``release22_clean``)
      a database that does not ship.
N2    Burst 6 of ``malformed`` is one sample long, so its       medium    The flag needs both halves weak. A burst of fewer than 64        ``tests/test_model.py`` length sweep 1 to 64
      ``CA`` is one term (725 in ``x``) and its ``CB`` is 0,              samples is judged on its zero-padded correlation, is left out    and the three 1,000-slot sets
      below any threshold that flags every noise-only slot at             of the clear set and takes its flag from the model.              (``python3 -m model.preamble_threshold``); the
      standard deviation 9. A rule that every existing burst                                                                               ECO's bench on ``malformed`` at four and two
      is clear fails on it, and burst 7 (41 samples) fails                                                                                 workers
      under the rule of either half weak.
N3    The planned slots lie at 0, at about 2,300 at most        medium    The ``preamble`` case holds noiseless slots with both halves at  the ``preamble`` case's slots at 7/8 and 9/8
      (noise) and at about 21,000 or more (bursts), so                    7/8 and at 9/8 of the threshold, one with only ``CA`` weak, one  of the threshold and the one-half-weak slots;
      thresholds of 2^12, 2^13 and 2^14, or the rule of either            with only ``CB`` weak and two with one half on each side. Two    ``signoff run --only bench,mutants,faults`` on
      half weak, give the same flags on every test. ``equiv``             planted faults move the threshold down one bit and change the    the ECO configurations (both planted faults
      and ``rtl`` only compare the layout with the RTL, and               rule to either half weak.                                        fail the bench)
      the mutant bar has one mutant to spare.
N4    Chains 0, 2, 4 and 6 hold 588 flops and chains 1, 3, 5    high      Each new flop joins a currently shortest chain at a              the floorplan check and the scan-shift
      and 7 hold 589, and the floorplan check fails lengths               ``clk``-domain hop near it, never ahead of a lockup latch or at  simulation on the ECO's layout; scan-shift
      more than one apart. Three or four new flops near the               a chain's end, and the check takes the ECO's lengths. Clock and  hold at the fast corner on every new hop in
      front end on their nearest chain give 590 or more, one              reset taps are proved equal in every mode, so ``RESET_B`` is     the ECO report; the report names each new
      on a 589 chain fails too, and a hop inside the                      taken after the ``test_mode`` bypass.                            flop's clock and reset net
      ``apb_clk`` part of chains 3 and 6 has no lockup latch.
      Taps proved equal with ``test_mode`` at 0 take the reset
      synchronizer's second stage, ahead of its bypass, for
      the core reset, so a new flop could be reset from it and
      cleared during shift.
====  ========================================================  ========  ===============================================================  ==============================================

-----------------------------

The plan for release 3.0's power recovery on a new base was reviewed by
reading release 2.2's output unit, burst context, APB registers and front
end, the interface specification, the run records and the mutant check's
rules, for faults in ordinary operation, at limits and mode changes, and
against the budgets (specification, Clock gating and power).

====  ========================================================  ========  ===============================================================  ==============================================
ID    Failing case                                              Severity  Fix                                                              Test or run
====  ========================================================  ========  ===============================================================  ==============================================
P1    Four planned gate windows contradict the RTL. Lanes       high      Each gate's enable is a superset of its group's load cycles,     ``tb`` at four workers (twelve runs with the
      gated outside a packet never load, since ``dec_shift``              made from registers inside the block, with every register's own  reset, stall, dropped-sample and register
      comes only while no packet is sent; a context gated on a            load condition kept behind the gate: lanes on ``dec_shift``,     runs) and the bench at two workers on every RTL  
      push or an estimate loses status bit 20 and never clears            the context on a start, finish, release, write or estimate, the  change; ``make rtl-compare``; the planted
      ``allocated``; a sample path shut between bursts loses              status copy on the handshake's copy, the sample pins on the      faults ``item_gate_no_cut``,
      the samples counted in ``DROPPED``; a gate on an APB                registered ``smp_ready``. The 6-bit ``CONFIG`` register stays    ``product_gate_early`` and
      write freezes ``PACKETS``, ``DROPPED`` and                          ungated.                                                         ``status_copy_shut`` each fail the bench
      ``LAST_STATUS``.
P2    Every bit of release 2.2's status word is in use, so the  medium    The functional trial sets decision 511 (word 15, bit 31, a tail  both ECO trials on the new base through the
      functional ECO trial that sets a status bit still at 0              bit that is always 0) from the packet count's parity at the      ECO checks at both grades
      has no target.                                                      packet's start, one ``clk`` flop and a few gates.
P3    ``rtl`` and ``equiv`` compare release 3.0's netlists      medium    Release 3.0's RTL is compared with release 2.2's register by     ``make rtl-compare`` (553 registers proved,
      with its own RTL only, so an operand held through a half            register, each gate read as its group's load enable; pure clock  the 20 held ones listed with their
      whose first use meets a stall is found only if the                  gating proves equal outright, and each held register carries an  assertions); the ``a_*_held`` assertions in
      workload puts a stall there.                                        assertion that the value read equals what a register loading in  every run of the top-level bench
                                                                          every cycle would hold.
P4    Release 2.2 catches 27 of 30 and 17 of 20 mutants         medium    The superset enables of P1: a stuck-open gate changes no         ``signoff run --only mutants`` on the first
      against bars of 26 and 14; new enables add draw sites in            output, which the check's proof shows, and a stuck-shut gate     landing of the changed RTL and at the release
      control logic, and two survivors fail the release with              drops loads, which the bench sees. A survivor gets a test in a
      no test that may join the locked bench.                             bench of the project's own beside the locked one.
P5    0.9 times 67.1 mW is 60.39 mW, so a goal of 60.4 mW       low       The goals are 0.9 times release 2.2's figures, rounded down: at  the ``power_mw`` goal of each grade's
      passes a 9.99% cut.                                                 most 51.8 mW at 120 MHz and 60.3 mW at 140 MHz.                  configuration in the release's sign-off
====  ========================================================  ========  ===============================================================  ==============================================

-----------------------------

The plan for the two-worker derivative ``pirita_demod_w2`` (one 1024x64
macro a worker, one 512x16 macro a bank, an outline of its own) was
reviewed by reading the whole plan, the kit's SRAM views and release 3.0's
RTL, pin script, floorplan check and testbench, for faults in ordinary
operation, at limits and mode changes, and against the budgets.
The macro sizes, the core and band sizes, both macros' read budgets, the
memory map, the throughput budget (17,508 cycles against 18,800) and
contention freedom at two workers were recomputed and found sound
(specification, Two-worker derivative).

====  ========================================================  ========  ===============================================================  ==============================================
ID    Failing case                                              Severity  Fix                                                              Test or run
====  ========================================================  ========  ===============================================================  ==============================================
D1    The derivative's die is about 1,652 um wide, so 83 APB    medium    The north and south groups are placed in windows that start      the derivative's floorplan check and its bad
      pins at 2.88 um, centred on the north edge, span x = 708            east of the worker macros' keep-outs, as near the middle of      case (a pin moved over a macro), the
      to 944 um, while worker 1's macro covers x = 10 to                  their edges as that allows; the floorplan check holds each       congestion map of the first placement's
      794.5 um and its keep-out reaches 804.5 um. About 31                group to its window, edge, layer and order instead of to the     global route, and the pin picture in the
      pins would escape along the macro's edge through about              middle of the edge.                                              floorplan record
      24 Metal3 tracks.
D2    The core-reset runs must be placed by the traffic to      medium    The testbench lock is lifted for this job, the locked limits     all twelve runs of the top-level bench at both
      pass at two workers, which edits the locked top-level               stay; the bench change is limited to where the core reset is     worker counts in each configuration's bench
      bench, and without the edit the derivative fails                    placed and to the choice of the design, and the four-worker      check, and the four-worker logs before and
      ``core_reset_odd`` and ``core_reset_even``.                         runs keep their stimulus, checks and figures.                    after compared in the run record
D3    Release 3.0's 46 clock gates include 18 in its four       low       The plan gives about 34 gates and about 400 flip-flops a chain,  the derivative's first-synthesis record and
      workers and 4 bank gates, so the derivative has about               and the derivative's counts are restated from its own first      its scan report
      34, not 46; its chains hold about 400 flip-flops, not               synthesis.
      430; the eight-macro area is 712,918 um2, not 713,312.
====  ========================================================  ========  ===============================================================  ==============================================
