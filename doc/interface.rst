Interface
=========

``pirita_demod`` has two clocks, four data interfaces and a test interface.
Every functional input is registered at the pin.
Every functional output comes from a register.

Ports
-----

=================  =====  ======  =============  =============================================
Port               Dir    Width   Clock          Description
=================  =====  ======  =============  =============================================
``clk``            in     1                      core clock, 120 or 140 MHz by speed grade
``rst_n``          in     1       async          core reset, active low
``smp_data``       in     16      ``clk``        sample, I in bits 15 to 8, Q in bits 7 to 0
``smp_sob``        in     1       ``clk``        first sample of a burst
``smp_eob``        in     1       ``clk``        last sample of a burst
``smp_valid``      in     1       ``clk``        sample valid
``smp_ready``      out    1       ``clk``        sample accepted when high with ``smp_valid``
``desc_data``      in     32      ``clk``        burst descriptor
``desc_valid``     in     1       ``clk``        descriptor valid
``desc_ready``     out    1       ``clk``        descriptor accepted when high with ``desc_valid``
``out_tdata``      out    32      ``clk``        packet word
``out_tvalid``     out    1       ``clk``        packet word valid
``out_tlast``      out    1       ``clk``        status word, last of the packet
``out_tready``     in     1       ``clk``        packet word taken when high with ``out_tvalid``
``apb_clk``        in     1                      register clock, 50 MHz
``apb_rst_n``      in     1       async          register reset, active low
``apb_paddr``      in     12      ``apb_clk``    byte address
``apb_psel``       in     1       ``apb_clk``    select
``apb_penable``    in     1       ``apb_clk``    access phase
``apb_pwrite``     in     1       ``apb_clk``    write
``apb_pwdata``     in     32      ``apb_clk``    write data
``apb_prdata``     out    32      ``apb_clk``    read data
``apb_pready``     out    1       ``apb_clk``    transfer done
``apb_pslverr``    out    1       ``apb_clk``    transfer error
``test_mode``      in     1       static         1 in scan shift, bypasses the reset synchronizers
``scan_en``        in     1       static         scan shift enable
``scan_in``        in     8       see Scan       scan chain inputs
``scan_out``       out    8       ``clk``        scan chain outputs
=================  =====  ======  =============  =============================================

A transfer on a valid/ready interface happens in a cycle in which both are
high.
The sender must keep data and valid stable until the transfer.

Samples
-------

The front end takes at most one sample every other cycle: ``smp_ready`` is
low in the cycle after each transfer.
``smp_ready`` is never high in two cycles running, whether or not a sample
is taken.
Inside a burst, outside the pause and a hold, it is high in every other
cycle, so a sample offered in a low cycle waits one cycle.
A burst starts with a sample that has ``smp_sob`` high.
Outside a burst, ``smp_ready`` is high only while a descriptor is queued and
a sample buffer is free, so a burst always starts with a descriptor.
While it is high, a sample without ``smp_sob`` is dropped and counted in
``DROPPED``.

A burst ends at whichever comes first:

* its 2,112th sample,
* a sample with ``smp_eob`` high (which belongs to the burst),
* a sample with ``smp_sob`` high, which ends the burst before it and starts
  the next one.

A burst of fewer than 2,112 samples is short.
It is decoded as if the missing samples were zero, and its status has the
``short`` flag set.
A sample with both ``smp_sob`` and ``smp_eob`` high is a burst of one
sample.
A ``smp_sob`` that arrives inside a burst is held in the front end for at
least one cycle, and until the next burst can start from it (a descriptor
and a sample buffer are available and any estimation pause is over).
``smp_ready`` stays low meanwhile.

After sample 63, ``smp_ready`` is low for the estimation pause of 39
cycles, so sample 64 is accepted 40 cycles after sample 63 at the
earliest.
A burst that ends inside its preamble has the same pause after its end.
For a burst ended by the next ``smp_sob``, the pause starts at that sample,
which is held until the pause is over, so the next burst's second sample is
accepted 41 cycles after its ``smp_sob`` at the earliest.
The front end then keeps pace with the input.

Descriptors
-----------

The descriptor queue holds four descriptors.
``desc_ready`` is high while it has room.
Because both ``desc_ready`` and the registered ``desc_valid`` are
registers, ``desc_ready`` is high only every other cycle while exactly one
entry is free.
Each burst takes the oldest descriptor when it starts.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
15:0     ``tag``       echoed in the burst's status word
19:16    ``iter``      iterations, 1 to 8; 0 takes ``CONFIG.iter``, 9 to 15 give 8
31:20                  ignored
=======  ============  ==========================================================

Output packets
--------------

Each burst gives one packet of 17 words, in the order the bursts started.
Word ``i`` (0 to 15) holds decisions ``32i`` to ``32i + 31``, decision
``32i`` in bit 0.
Decisions 510 and 511 (the tail) are 0.
Word 16 is the status word, with ``out_tlast`` high.

=======  ===============  ======================================================
Bits     Field            Meaning
=======  ===============  ======================================================
15:0     ``tag``          the descriptor's tag
19:16    ``iter``         iterations run, 1 to 8
20       ``short``        the burst had fewer than 2,112 samples
21       ``freq_en``      ``CONFIG.freq_en`` taken for this burst
22       ``phase_en``     ``CONFIG.phase_en`` taken for this burst
23       ``no_preamble``  release 2.2: both halves of the preamble correlation
                          were below the threshold, and no burst was found in
                          the slot; release 2.1: always 0
31:24    ``phase``        phase estimate ``P0[23:16]`` as applied
=======  ===============  ======================================================

The rule and the threshold of ``no_preamble`` are given in the
specification (Preamble-absent flag).
Like the phase field, the flag is estimated from the burst's own preamble
and travels with the burst, and ``LAST_STATUS`` holds it as part of the
last status word.
A flagged burst is decoded and sent in full.
The ports, the packet format and the cycle behaviour of release 2.2 are
otherwise those of release 2.1.

``out_tvalid`` may stay high across words, and ``out_tready`` may be held
low for any time.
The output unit holds one packet.
The next burst decodes up to its last code pass, which writes the
decisions, and that pass starts only after the previous packet's status
word has been taken.
The status word is copied into the output unit when its packet starts, so
a later burst never changes it.
Back-pressure therefore delays the decoder and, in turn, the inputs, and
loses no word.

Burst context
-------------

When a burst starts, the front end takes a context of the descriptor
(``tag``, ``iter``) and the configuration (``CONFIG.iter``, ``freq_en``,
``phase_en``) as the core holds them in that cycle.
A burst starts in the cycle after its first sample is accepted, or, for a
``smp_sob`` held inside an earlier burst, when it leaves the hold, which is
the cycle before ``smp_ready`` rises again (unless the held sample also has
``smp_eob``).
The context stays with the burst's sample buffer.
In release 2.2 the context also takes the burst's ``no_preamble`` flag once
the preamble has been measured, in the same way as the phase estimate.
A configuration write applies to every burst whose first sample is
accepted after the new value reaches the core, which takes at most 8
``clk`` cycles after the APB transfer ends, or, for a write that finds an
earlier one still crossing, at most two ``apb_clk`` and eight ``clk``
cycles.
It never changes a burst that has started.

Registers
---------

The registers are on ``apb_clk``.
Every transfer takes two cycles.
``apb_pready`` is high in the access phase and low in every other cycle,
and ``apb_pslverr`` and ``apb_prdata`` are 0 whenever ``apb_pready`` is
low.
Addresses are byte addresses of 32-bit registers; bits 1 to 0 are ignored.

=========  ===============  ====  ==============  ==========================================
Address    Name             Type  Reset           Contents
=========  ===============  ====  ==============  ==========================================
``0x000``  ``ID``           RO    ``0x50444D01``  block identifier
``0x004``  ``CONFIG``       RW    ``0x00000038``  3:0 ``iter`` (0 or over 8 gives 8), 4 ``freq_en``, 5 ``phase_en``
``0x008``  ``PACKETS``      RO    0               15:0 packets sent, 31:16 short bursts
``0x00C``  ``DROPPED``      RO    0               15:0 samples dropped outside bursts, 31:16 read as 0
``0x010``  ``LAST_STATUS``  RO    0               status word of the last packet sent
=========  ===============  ====  ==============  ==========================================

``CONFIG`` bits 31 to 6 read as 0 and ignore writes.
The counters wrap.
A write to a read-only register, or any access to another address, ends
with ``apb_pslverr`` high and changes nothing; such a read returns 0.

The read-only registers are copies of core counters.
A read that meets an update returns either the old or the new value.
How soon they follow the core is set by the status handshake (below) and
stated for each speed grade under Status crossing bound.

Clock-domain crossings
----------------------

``CONFIG`` crosses to the core as held data with a toggle, synchronized by
two flip-flops.
The core copies the held data one cycle after it sees the toggle change,
and returns the toggle as an acknowledge.
The APB side changes the held data only after that acknowledge, so a
second write waits in the APB register and follows once the first has
landed.
Status crosses to the APB side in the same way, and the core changes the
held status only after the APB side has returned the previous toggle.
Either reset puts both ends of both handshakes into reset, which clears the
toggle, the synchronizers and the acknowledge.
Each end takes the reset through a reset synchronizer followed by a
two-stage synchronizer on its own clock, on assertion as well as on
release, so that its flip-flops change only on edges of its own clock.
Only the end's own side's reset reaches it at once, and that reset also
clears the receiving register.
The core end asks the APB end into reset, and leaves its own reset only
once the APB end has answered from inside it.
The APB end leaves its reset after the core end, so each end is in reset
before the other leaves it, at any clock ratio and for a reset of any
width.
A sender keeps its held data while its end is in reset.
Each receiving register keeps its value unless its own side is reset.
The receiving end stops taking copies one edge before it enters its reset,
two or three edges of its clock after the other side's reset asserts, so
that it never takes held data that the other side's reset has torn.
A copy that loads before then lands whole, and a later one is dropped.
Each sender then sends its whole set once.
The handshakes work at any ratio of the two clocks, so ``clk`` may also be
slower than ``apb_clk`` at a lower sample rate.
``apb_clk`` may stop between transfers.
The core runs on, and both handshakes resume when it restarts.
The resend bounds under Resets are in cycles of each clock, count no late
synchronizer sample (each adds one cycle of its clock), and hold for either
speed grade (120 or 140 MHz ``clk``) with an ``apb_clk`` of 50 MHz or less.

Status crossing bound
~~~~~~~~~~~~~~~~~~~~~

A counter change reaches the APB copy after at most one handshake round
trip and one more send, counted from the ``clk`` edge that takes the status
word (``PACKETS``, ``LAST_STATUS``), or from the ``clk`` edge after the one
that takes a dropped sample (``DROPPED``), in the worst case that the status
sender has just sent the old value at that edge:

==========================================================  =========================
Step (``handshake_sender``, ``handshake_receiver``)         Cycles
==========================================================  =========================
old toggle to the receiver's first synchronizer stage       1 ``apb_clk``
second stage; ``seen`` and ``copy``; ``data_out``, ``ack``   3 ``apb_clk``
``ack`` to the sender's first stage; second stage; send     3 ``clk``
new toggle to ``data_out``, as for the old one              4 ``apb_clk``
Total                                                       8 ``apb_clk`` + 3 ``clk``
==========================================================  =========================

A synchronizer samples one cycle late when its input changes too close to
the sampling edge, which the crossing wire's bound of one core period
allows.
With one late sample on each side, the bound is 9 ``apb_clk`` plus 4
``clk`` cycles:

============  =============  =============  ============================  ======================
Grade         8 apb + 3 clk  9 apb + 4 clk  Stated bound                  Stated bound in ns
============  =============  =============  ============================  ======================
120 MHz       185.0 ns       213.3 ns       16 ``clk`` + 4 ``apb_clk``    133.3 + 80 = 213.3 ns
140 MHz       181.4 ns       208.6 ns       19 ``clk`` + 4 ``apb_clk``    135.7 + 80 = 215.7 ns
============  =============  =============  ============================  ======================

At 140 MHz, 16 ``clk`` + 4 ``apb_clk`` cycles are 194.3 ns, less than
208.6 ns, so the 140 MHz grade states 19 ``clk`` + 4 ``apb_clk`` cycles.
Each grade's stated bound equals or exceeds 9 ``apb_clk`` + 4 ``clk``
cycles at its own clock.
If all three synchronizer passes sample late, the bound is 10 ``apb_clk`` +
4 ``clk`` cycles: 233.3 ns at 120 MHz and 228.6 ns at 140 MHz, which
neither stated bound covers.
The testbench's crossing runs sample without metastability and check 16
``clk`` + 4 ``apb_clk`` cycles (``FOLLOW_CLK``, ``FOLLOW_APB`` in
``tb/crossing_tb.sv``), which the 8 + 3 cycles meet at both grades.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock (bypassed when ``test_mode`` is 1).
Each reset must be held low for at least two cycles of its own clock.

While ``rst_n`` is low, ``smp_ready``, ``desc_ready`` and ``out_tvalid``
are low.
They fall within the same ``clk`` cycle in which ``rst_n`` falls, without
waiting for a clock edge, because the reset is asserted asynchronously.
A core reset alone:

* clears the descriptor queue, the sample buffers, any burst in progress
  and any packet in progress, without a status word or ``out_tlast``,
* clears the core counters and the last status word, while the APB side
  keeps the last values it received until the core resends after release
  and then shows 0, within eleven ``apb_clk`` and seven ``clk`` cycles after
  the synchronized reset releases,
* restores the core's copy of ``CONFIG`` to its reset value until the APB
  side resends its set, which lands within eight ``apb_clk`` and eleven
  ``clk`` cycles after the synchronized reset releases.
  A burst that starts in that window takes the reset value.

After ``rst_n`` rises, ``desc_ready`` rises at the third rising edge of
``clk``, so it is first sampled high at the fourth, and ``smp_ready`` rises
no earlier.
``smp_ready`` then follows the rules of the samples interface, so it rises
only once a descriptor has been queued.
The scheduler and the channelizer must reset their burst outputs together
with ``rst_n``, because a core reset alone loses the pairing of bursts and
descriptors.
The packet processor's stream input must be reset with ``rst_n`` as well,
and a packet that has not ended with ``out_tlast`` must be discarded,
because the next packet starts with its word 0.

While ``apb_rst_n`` is low, ``apb_pready`` and ``apb_pslverr`` are low and
``apb_prdata`` is 0, so no transfer completes.
A transfer whose setup phase falls in the reset window sees ``apb_pready``
high from the first rising edge of ``apb_clk`` after the slave leaves
reset, and completes at the next edge.
An APB reset alone:

* returns ``CONFIG`` to its reset value, while the core keeps the last
  value it received, whatever the number of earlier writes, until the APB
  side resends after release and then takes the reset value, within six
  ``apb_clk`` and eight ``clk`` cycles after the synchronized reset releases,
* leaves the core running; bursts that started before keep their context,
* clears the APB copies of the status, which the core resends within nine
  ``apb_clk`` and four ``clk`` cycles after the synchronized reset releases.

Concurrent requests
-------------------

====================================================  ===============================================
Case                                                  Outcome
====================================================  ===============================================
``CONFIG`` write while a burst starts                 the burst takes the old or the new value; a later burst takes the new one
Two ``CONFIG`` writes within the crossing time        the core ends with the last value; a burst in between may take either
Status read while a counter changes                   old or new value
Descriptor in the same cycle as its first sample      the sample waits until ``smp_ready`` rises, a few cycles after the descriptor transfer
Sample write to a worker memory during a CPM pass     every worker, the network and the sequencer stall for one cycle; no read is lost or repeated
Sample write during a code pass                       takes the worker memory's free cycle, no stall
APB access while ``rst_n`` is low                     completes; ``CONFIG`` is resent to the core after release
Access in the first cycle after either reset ends     waits for ready (``smp_ready``, ``desc_ready``, ``apb_pready``); ``out_tready`` is ignored while nothing is valid
====================================================  ===============================================

Scan
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and the tester drives
``clk`` and ``apb_clk`` at 25 MHz, in phase.
There are eight chains from ``scan_in[i]`` to ``scan_out[i]``, whose
lengths differ by one flip-flop at most (588 and 589 in release 2.1, 589
and 590 in release 2.2; integration notes, Release 2.2 layout).
Chains 3 and 6 start with the ``apb_clk`` flip-flops and pass to the
``clk`` flip-flops through a lockup latch, so ``scan_in[3]`` and
``scan_in[6]`` are timed against ``apb_clk`` and the other inputs and every
``scan_out`` against ``clk``.
``scan_out`` is 0 in the RTL, before the chains are stitched.
