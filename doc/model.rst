Reference model
===============

The reference model in ``model/`` computes every result of the block bit
for bit, following "Reference model and number formats" and the framing,
packet and status rules of the interface specification.
It is plain Python 3 with integer arithmetic throughout the receiver.
Floating point and numpy appear only in the transmitter and the channel,
which make the test signal.
A full burst at eight iterations decodes in about half a second.
The model is untimed.
It gives each burst's packet from its samples, descriptor and
configuration, and the testbench judges against the interface
specification when the packet leaves and what back-pressure, resets and the
crossings do.

=================================  ================================================================
Module                             Contents
=================================  ================================================================
``model/tables.py``                preamble, reference table ``R``, NCO and CORDIC tables, interleaver constants, writes ``rtl/demod_tables_pkg.sv``
``model/transmitter.py``           encoder, interleaver, tilted-phase modulator, channel
``model/frontend.py``              derotator, preamble correlation, CORDIC, estimates, ``no_preamble``, short bursts, sample words
``model/decoder.py``               CPM and code SISO passes, sub-block edges, schedule, decisions
``model/framing.py``               bursts from a sample stream, burst context, packets, status words, counters
``model/interleaver.py``           permutation and contention check
``model/gen_cases.py``             test cases in ``tests/cases/``, and those of release 2.2
``model/gen_unit_cases.py``        inputs and expected outputs of the worker bench
``model/errors.py``                bit errors per iteration for the bursts of a case
``model/dump.py``                  intermediate values of one burst for RTL debug
``model/preamble_threshold.py``    the threshold study of ``no_preamble``
=================================  ================================================================

Running
-------

Every command is run from the repository root.

=====================================================  =====================================================
Command                                                Result
=====================================================  =====================================================
``python3 -m model.tables``                            rewrites ``rtl/demod_tables_pkg.sv``
``python3 -m model.interleaver [P Q0 Q1 Q2 Q3]``       checks an interleaver, exit status 1 when it fails
``python3 -m model.gen_cases [--out DIR] [CASE ...]``  rewrites the test cases
``python3 -m model.gen_unit_cases [--out DIR]``        rewrites the worker bench files
``python3 -m model.errors CASE [--config CC]``         prints bit errors after 1 to 8 iterations
``python3 -m model.dump CASE BURST DIR``               writes the debug files of one burst into ``DIR``
``python3 -m model.preamble_threshold``                runs the threshold study, exit status 1 when it fails
``python3 -m pytest tests/test_model.py``              runs the model's own tests
=====================================================  =====================================================

``model.dump`` takes ``--config CC`` (hexadecimal, default 38) and
``--workers`` (2 or 4, default 4).
``CASE`` is a folder under ``tests/cases/`` or any folder that holds a
``stim.txt`` and a ``desc.txt``, and ``BURST`` counts from 0.
Its output belongs under ``build/``.

One burst
---------

``model.dump`` decodes one burst of a stimulus folder and writes its packet
to ``packet.txt``, in the format of the expect files, beside the debug
files.
The folder holds a ``stim.txt`` and a ``desc.txt`` in the format of the
test cases, and may hold a single burst, which is then ``BURST`` 0.
The stimulus is framed by the burst end rules of the interface
specification, so stray samples before a burst are dropped as in the block,
and a burst cut short by ``smp_eob`` or by the next ``smp_sob`` is decoded
as a short burst.

In Python, ``model.framing.run_burst`` decodes one burst from its samples,
its descriptor and a ``CONFIG`` value, and takes ``workers`` (4 by
default) as a keyword.
``model.framing.run_stream`` takes a whole stream of ``Sample`` entries with
the descriptors, frames it as the block does, and returns the result of
every burst together with the counters.
Its ``CONFIG`` argument can also be a function of the burst number, for a
stream in which the configuration changes between bursts.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

The bit fields are those of the interface specification (sections
"Descriptors", "Output packets" and "Registers"), and the file formats those
of "Test cases", section "Files".
The arithmetic is given in "Reference model and number formats".

=================  =====================  ========================================================================
Item               Python                 Format
=================  =====================  ========================================================================
samples            ``Burst.samples``      list of 1 to 2,112 pairs ``(I, Q)`` of integers from -128 to 127, as
                                          ``smp_data`` carries them in two's complement
descriptor         ``Burst.descriptor``   32-bit integer, ``tag`` in bits 15 to 0 and ``iter`` in bits 19 to 16,
                                          bits 31 to 20 ignored
configuration      ``config``             ``CONFIG`` value, of which only bits 5 to 0 are read (hexadecimal on
                                          the command line, as in ``--config 38``)
worker count       ``workers``            4, or 2 for a two-worker build (expected packets in ``tests/cases/workers2``)
status bit 23      ``no_preamble``        ``True`` (the default) for the status word with ``no_preamble`` in bit 23,
                                          or ``False`` for release 2.1's, with bit 23 at 0
packet             ``result.words``       17 integers of 32 bits, words 0 to 15 holding the decisions and word 16
                                          the status word
decisions          ``result.decisions``   510 integers, 0 or 1, for ``b[0..509]``
context            ``result.context``     ``tag``, ``iterations`` (1 to 8), ``short``, ``freq_en`` and
                                          ``phase_en`` as the burst took them
front end          ``result.front``       correlations, angles, ``delta``, ``frequency`` (``F``, signed) and
                                          ``phase`` (``P0``, 0 to 2^24 - 1), as listed in ``estimates.txt``, and
                                          the final CORDIC ``x`` of each half (``magnitude_a``, ``magnitude_b``)
                                          with the flag ``no_preamble`` that follows from them
counters           ``run_stream``         packets, short bursts and dropped samples, each modulo 2^16
=================  =====================  ========================================================================

The ``phase`` field of the status word, ``P0[23:16]``, is an unsigned
angle in units of 2^-8 cycle.

Example
~~~~~~~

Burst 1 of ``noisy`` was copied into a folder of its own (the 2,112 lines of
its samples and its descriptor ``0008E501``, each file ending with its
sentinel) and decoded with the reset configuration::

   $ python3 -m model.dump build/model_handoff/one_burst 0 build/model_handoff/one_burst/dump --config 38
   wrote build/model_handoff/one_burst/dump
   $ cat build/model_handoff/one_burst/dump/packet.txt
   057AEF4F2
   0A01C6D1C
   0BB3E93F1
   ...
   0004DA038
   017A34E6B
   19A68E501

The run takes about one second.
``estimates.txt`` of the same run gives ``phase 9AFE30`` and ``iterations 8``,
so the status word ``9A68E501`` holds the phase ``0x9A``, ``phase_en`` and
``freq_en`` at 1, ``short`` at 0, eight iterations and the tag ``0xE501``.
The 17 lines equal entries 17 to 33 of the case's ``expect_38.txt``.
The same burst in Python, from the repository root::

   from model.framing import Burst, run_burst
   from model.gen_cases import read_stream
   from model.transmitter import unpack_sample

   samples = [unpack_sample(entry.data) for entry in read_stream("build/model_handoff/one_burst")]
   result = run_burst(Burst(0, 0x0008E501, samples), 0x38)
   print(" ".join("%08X" % word for word in result.words))

prints the same words without the ``out_tlast`` digit::

   57AEF4F2 A01C6D1C BB3E93F1 80EFE29B ... 004DA038 17A34E6B 9A68E501

Comparison with the RTL
-----------------------

The testbench loads ``expect_CC.txt`` of its case for every ``CONFIG``
value that a run uses, and judges each packet of the block once its 17th
word has been taken.
Packets are matched to bursts by order, because the block sends them in the
order in which the bursts started.
The bench keeps a queue of the bursts it has sent, and the packet of burst
``k`` of the case is compared with entries ``17k`` to ``17k + 16``.
The tag plays no part in finding the expected packet.

Each of the 17 words is compared in the order sent, words 0 to 15 and then
the status word, as 33 bits with ``out_tlast`` in bit 32, so ``out_tlast``
must be low on words 0 to 15 and high on word 16.
The status word must match the model's in every bit, tag, iterations, flags
and phase included.
It is also checked without the model against the fields that follow from
the burst's descriptor and configuration (tag, iterations, ``short``,
``freq_en``, ``phase_en``, bit 23, and the phase at 0 when ``phase_en`` is
0).
Release 2.1's testbench expects bit 23 at 0 there.
Release 2.2's testbench takes bit 23 from the model's status word, and in
its ``preamble`` run also from the slot's tag (``F1`` in bits 15 to 8 for a
slot that must be flagged, ``F0`` for one that must be clear), which covers
the ``CONFIG`` values that have no expected packets.
The bench takes ``short`` from its own framing of the stimulus.
Where the interface specification lets a burst take either of two
configurations, the packet passes if all 17 words match one of the two
expected packets.
The one-sample burst that the ``registers`` run makes of its own has no
expected packet, so only its status fields are checked.

A mismatch does not stop the run.
Every word that differs counts as one error, and the packet counts as one
packet with errors.
The first ten errors of a run are printed with the packet number, the
burst, the word, the value read and the value expected, and the run ends
with ``BENCH FAIL`` after the rest of the case has been checked.
An ``out_tlast`` on any other word than 16 is an error, and the words
received so far are dropped together with that expected packet.
A packet beyond the expected ones is an error as well, while the words of a
packet cut by a core reset are discarded and counted, not compared.
The ``noisy`` run against a copy of the case whose word 4 of packet 0 had
bit 0 inverted printed::

   case noisy: 4224 samples, 2 bursts, 0 stray samples
   ERROR 108708.7 ns: mismatch packet 0 burst 0 word 4 got 020080102 expected 020080103 (CONFIG 38)
   2 packets, 1 with errors
   1 errors in test noisy
   BENCH FAIL

Regenerating the test cases
---------------------------

The generated part of ``tests/cases/`` is written by three commands, which
must run in this order, from the repository root::

   python3 -m model.gen_cases
   python3 -m model.gen_unit_cases
   python3 -m model.gen_cases --workers 2

``model.gen_cases`` writes ``workload``, ``iterations``, ``malformed``,
``config`` and ``noisy`` in about 14 s, and prints the tag, the length and
the bit errors of every burst for each ``CONFIG`` value (``-`` for a short
burst).
``model.gen_unit_cases`` writes ``worker/`` in about a second.
It decodes the stimulus of ``noisy`` from ``tests/cases/``, so it runs
second.
Both start from fixed seeds.

With ``--workers 2``, ``model.gen_cases`` writes the expected packets of a
two-worker build into ``workers2/``, in about 15 s.
It decodes the committed ``stim.txt`` and ``desc.txt`` of every case with
two workers and writes one ``expect_CC.txt`` for each ``CONFIG`` value of
the case, whose first line names the command.
The stimulus and the counts are not copied, because they do not depend on
the worker count.
The testbench reads these files when it is built for the derivative
(define ``PIRITA_W2``, given by ``designs/pirita_demod_w2.json``).
With ``--workers 2``, ``model.gen_unit_cases`` writes the worker bench's
two-worker case into ``workers2/worker/``.

The inputs of the own checks and of the ECO flow (``decap/``, ``eco/``,
``eco_checks/``, ``eco_route/``, ``eco_trials/``, ``fanout/``, ``faults/``,
``floorplan/``, ``power_breakdown/``, ``read_bound/``, ``rtl_compare/``,
``scan_sim/``, ``spares/`` and ``xcheck/``) and the two bench patches
``workers2/core_reset_*.patch`` are written by hand and have no generator.

To check the committed files, the cases are regenerated into a folder under
``build/`` and compared with ``diff``, which exits with 0 only when every
generated file is equal::

   python3 -m model.gen_cases --out build/model_handoff/cases
   python3 -m model.gen_unit_cases --out build/model_handoff/cases/worker
   python3 -m model.gen_cases --workers 2 --out build/model_handoff/cases/workers2
   python3 -m model.gen_unit_cases --workers 2 --out build/model_handoff/cases/workers2/worker
   diff -r -x README.rst -x '*.patch' -x decap -x eco -x eco_checks -x eco_route -x eco_trials \
     -x fanout -x faults -x floorplan -x power_breakdown -x read_bound -x rtl_compare -x scan_sim \
     -x spares -x xcheck tests/cases build/model_handoff/cases

``model.gen_unit_cases`` and ``--workers 2`` then still read the stimulus
from ``tests/cases/``, and the ``diff`` shows whether that stimulus is
itself reproduced.
Run on the model and the cases of commit 57cc753,
the ``diff`` printed nothing and exited with 0.
With one bit inverted in a regenerated ``noisy/expect_38.txt`` or
``workers2/noisy/expect_38.txt`` it printed the changed line and exited
with 1.
``test_cases_reproducible`` in the model's tests makes the same comparison
for ``model.gen_cases`` at four workers.

Status bit 23
-------------

The model writes bit 23 of the status word, ``no_preamble``, by default:
``result.front.no_preamble`` is 1 when the final ``x`` of both CORDIC runs
is below ``NO_PREAMBLE_THRESHOLD`` (8,192, in ``model/frontend.py``).
The rule and the threshold are those of the specification (Preamble-absent
flag).
``run_burst`` and ``run_stream`` with ``no_preamble=False`` give release
2.1's status word, with bit 23 at 0.
``python3 -m model.gen_cases`` writes every case with the flag, the two
cases of the flag, ``preamble`` and ``preamble_lengths``, among them, and
every file of ``tests/cases/`` regenerates byte for byte.
The printed summary marks each flagged burst with ``/np``.
Against release 2.1's cases, only burst 6 of ``malformed`` changes, whose
status word goes from ``0771C306`` to ``07F1C306``.

The threshold study is run with::

   python3 -m model.preamble_threshold [--threshold N] [--slots N] [--cases DIR]

It computes the final ``x`` of both halves for noise-only slots at a
standard deviation of 9, for silent slots and for bursts at 10 dB, 1,000 of
each by default and from fixed seeds, and for the bursts of the cases in
``DIR`` (``tests/cases/`` by default).
Only the 64 preamble samples of each slot are made, because the flag
depends on nothing else.
It prints the nearest point and the margin of each set, the flag of each
short burst of the cases, and the largest noise level at which every
noise-only slot is still flagged, found in steps of 0.5 and then 0.1.
It ends with ``THRESHOLD PASS``, or with ``THRESHOLD FAIL`` and exit status
1 when a slot lies on the wrong side of the threshold.
The run takes about 25 s, and its figures are given in the specification
(Preamble-absent flag).

Test signal
-----------

The transmitter encodes 510 random information bits, interleaves the coded
bits and modulates the preamble and the data symbols with the exact phase
pulse.
The channel scales the signal to an amplitude of 64, rotates it by
``2 pi f m + theta`` at sample ``m``, adds complex Gaussian noise with
standard deviation ``sigma`` per component, and rounds and clips I and Q to
8 bits.
Frequency offsets ``f`` are in cycles per sample.

Debug dump
----------

Hexadecimal files have one value a line in the order given.
Signed values are two's complement.

==========================  =====================================================================
File                        Contents
==========================  =====================================================================
``derotated.txt``           2,112 derotated samples ``{I, Q}``, 4 digits, preamble samples included
``estimates.txt``           length, context, ``CA`` and ``CB`` (decimal), both CORDIC angles, ``dA``, ``F``, ``P0``, buffer, sample words
``words_wN.txt``            the 128 sample words of worker ``N``, 16 digits, after an ``@`` line with the buffer's first address
``iterI_cpm_bank.txt``      the 1,024 bank LLRs in code order after the CPM half of iteration ``I``, 2 digits
``iterI_code_bank.txt``     the same after the code half
``iterI_cpm_edges.txt``     per worker, ``A[N]`` and ``B[0]`` of its CPM passes in iteration ``I``, decimal, state 0 first
``iterI_code_edges.txt``    the same for the code passes
``decisions.txt``           the 510 decisions, one a line
``packet.txt``              the 17 output words in the format of the expect files
==========================  =====================================================================

The buffer is A for even and B for odd burst numbers, which holds when
the whole case runs from reset.

Measured bit errors
-------------------

The figures below come from ``python3 -m model.errors noisy`` and
``python3 -m model.errors workload`` with ``CONFIG`` 38.
Each count is out of 510 information bits.

======  ======  ====  ====  ====  ====  ====  ====  ====  ====
Case    Burst   1     2     3     4     5     6     7     8
======  ======  ====  ====  ====  ====  ====  ====  ====  ====
noisy   0       210   251   278   238   245   246   225   239
noisy   1       17    0     0     0     0     0     0     0
work.   0 to 3  0     0     0     0     0     0     0     0
work.   4       46    11    2     0     0     0     0     0
======  ======  ====  ====  ====  ====  ====  ====  ====  ====

Burst 0 of ``noisy`` does not improve because its frequency estimate is
wrong by 0.00042 cycles per sample (offset -0.000418, estimate -0.000838).
The phase error then grows by almost one cycle across the burst, which no
number of iterations can correct.
The estimate comes from 64 preamble samples and its error grows quickly
with the noise, so it limits the block at a much higher signal-to-noise
ratio than the decoder does.
Where the frequency is known, the decoder works at far more noise.
The burst of ``test_noisy_burst_improves_with_iterations`` (``sigma`` = 60,
no frequency offset, ``freq_en`` = 0) has 22 bit errors after one iteration
and none after eight (``python3 -m pytest -s tests/test_model.py -k noisy``).

Checks
------

``tests/test_model.py`` checks that noiseless bursts at offsets up to 0.003
cycles per sample decode without error, that errors fall with iterations on
noisy bursts, the interleaver check on the real interleaver and on a
contending one, the framing of the malformed stream, iteration resolution
and the status word, zero padding of short bursts, that the generated
package and the reference table in the format document match the model,
and that the test cases regenerate to identical files.
The widths of ``CA``, ``CB`` and the CORDIC registers are checked by
assertions on every burst the model runs.
Expected packets are generated for four workers only.

The tests of release 2.2's status bit take about 20 s:

=============================================  ====================================================================
Test                                           Check
=============================================  ====================================================================
``test_no_preamble_by_length``                 bursts cut at every length from 1 to 64 samples, two noiseless and
                                               two at 10 dB, flagged exactly when magnitudes computed in floating
                                               point lie below the threshold (lengths within 2% of it are left
                                               out, and at least 60 of the 64 must be checked), with length 1
                                               always flagged
``test_status_word_option``                    bit 23 in the status word, and burst 6 of ``malformed`` by default
                                               (``07F1C306``, as committed) and with the flag off (``0771C306``)
``test_preamble_case_tags``                    every slot of ``preamble`` has the flag that its tag names, and each
                                               noiseless half lies within 1% of its fraction of the threshold
``test_threshold_study_small``                 the threshold study passes on 100 slots a set
``test_threshold_study_fails_low_threshold``   the study fails at a threshold of 2,048, on a noise-only slot
``test_threshold_study_fails_high_threshold``  the study fails at a threshold of 32,768, on a burst
=============================================  ====================================================================
