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

=========================  ================================================================
Module                     Contents
=========================  ================================================================
``model/tables.py``        preamble, reference table ``R``, NCO and CORDIC tables, interleaver constants, writes ``rtl/demod_tables_pkg.sv``
``model/transmitter.py``   encoder, interleaver, tilted-phase modulator, channel
``model/frontend.py``      derotator, preamble correlation, CORDIC, estimates, short bursts, sample words
``model/decoder.py``       CPM and code SISO passes, sub-block edges, schedule, decisions
``model/framing.py``       bursts from a sample stream, burst context, packets, status words, counters
``model/interleaver.py``   permutation and contention check
``model/gen_cases.py``     test cases in ``tests/cases/``
``model/errors.py``        bit errors per iteration for the bursts of a case
``model/dump.py``          intermediate values of one burst for RTL debug
=========================  ================================================================

Running
-------

Every command is run from the repository root.

=====================================================  =====================================================
Command                                                Result
=====================================================  =====================================================
``python3 -m model.tables``                            rewrites ``rtl/demod_tables_pkg.sv``
``python3 -m model.interleaver [P Q0 Q1 Q2 Q3]``       checks an interleaver, exit status 1 when it fails
``python3 -m model.gen_cases [--out DIR] [CASE ...]``  rewrites the test cases
``python3 -m model.errors CASE [--config CC]``         prints bit errors after 1 to 8 iterations
``python3 -m model.dump CASE BURST DIR``               writes the debug files of one burst into ``DIR``
``python3 -m pytest tests/test_model.py``              runs the model's own tests
=====================================================  =====================================================

``model.dump`` takes ``--config CC`` (hexadecimal, default 38) and
``--workers`` (2 or 4, default 4).
``CASE`` is a folder under ``tests/cases/`` or any folder that holds a
``stim.txt`` and a ``desc.txt``, and ``BURST`` counts from 0.
Its output belongs under ``build/``.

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
