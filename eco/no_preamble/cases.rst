Test cases of the preamble-absent flag
======================================

Release 2.2 sets bit 23 of the status word, ``no_preamble``, when both
halves of the preamble correlation are weak.
A half is weak when the CORDIC's final ``x``, its magnitude times the
CORDIC gain, is below 8,192.
The cases of release 2.2 are release 2.1's ``tests/cases/`` with
``cases.patch`` applied at the repository root (``patch -p1``).
The patch is written by::

   python3 -m model.gen_cases --no-preamble --patch eco/no_preamble/cases.patch

which generates every case at four and at two workers with the model's
``no_preamble`` option and writes the differences from ``tests/cases/``.
The files have the formats of release 2.1's cases.
Without ``--patch``, ``python3 -m model.gen_cases --no-preamble`` writes
the cases into ``build/no_preamble_cases/``, and a following run with
``--workers 2`` decodes their stimulus into its ``workers2/`` folder
(``--out`` and ``--stimulus`` choose other folders).

Changed files
-------------

The stimulus, descriptors and counts of the five existing cases do not
change.
Burst 6 of ``malformed`` (tag ``0xC306``) is one sample long, so its CA is
a single term (``x`` = 725) and its CB is 0, and it is the only existing
burst that is flagged.
Its status word changes from ``0771C306`` to ``07F1C306`` in both
``malformed/expect_38.txt`` and ``workers2/malformed/expect_38.txt``.
Every other expect file is unchanged, including burst 7 of ``malformed``,
whose 41 samples hold a full CA.

New cases
---------

Both new cases use ``CONFIG`` 38 and one iteration in every descriptor,
and every burst carries ``smp_eob`` on its last sample.
Their two-worker expectations are in ``workers2/``.

====================  ======  =================================  ===================  ===============
Case                  Bursts  Lengths                            Frequency offset     Noise
====================  ======  =================================  ===================  ===============
``preamble``          11      2,112 each                         -0.0016 to 0.0003    0, 9 or 14.31
``preamble_lengths``  9       1, 11, 12, 32, 33, 48, 63, 64, 65  -0.0026 to 0.0029    0 or 14.31
====================  ======  =================================  ===================  ===============

The slots of ``preamble`` are listed below, with the final ``x`` of each
half in the model.
The noiseless slots are scaled separately in CA's half (samples 0 to 31)
and in the rest of the burst, so that each half lies within 1% of its
target, at zero frequency offset and a random phase.
A strong half has the nominal amplitude of 64.

=====  ===========================================  ======  ======  ====
Tag    Slot                                         CA x    CB x    Flag
=====  ===========================================  ======  ======  ====
F100   noise only, standard deviation 9             448     1,480   1
F101   noise only, standard deviation 9             1,181   852     1
F102   silent (every sample 0)                      0       0       1
F003   burst at 10 dB (standard deviation 14.31)    22,412  25,737  0
F004   burst at 10 dB                               24,246  23,188  0
F105   noiseless, both halves at 7/8 of 8,192       7,163   7,126   1
F006   noiseless, both halves at 9/8                9,168   9,189   0
F007   noiseless, CA at 1/2, CB strong              4,097   23,457  0
F008   noiseless, CA strong, CB at 1/2              23,498  4,088   0
F009   noiseless, CA at 7/8, CB at 9/8              7,166   9,253   0
F00A   noiseless, CA at 9/8, CB at 7/8              9,183   7,228   0
=====  ===========================================  ======  ======  ====

A threshold of 4,096 clears slot F105 and one of 16,384 flags slot F006,
and the rule of either half weak flags slots F007 to F00A.

The bursts of ``preamble_lengths`` are cut by ``smp_eob`` inside and around
the preamble and are judged on the zero-padded correlation.
Lengths 1, 11 and 12 are noiseless and the others are at 10 dB.
The flag is set at lengths 1 and 11 (CA ``x`` of 746 and 8,043) and clear
from 12 on (8,837).

Tags
----

The high byte of a new case's tag gives the flag that the slot was made
for, so the testbench can check bit 23 without the model.
The low byte numbers the burst from 0.

=========  =================================================  ==========
Bits 15:8  Slot                                               Bit 23
=========  =================================================  ==========
``F1``     empty, silent or with both halves weak             must be 1
``F0``     a burst or at least one strong half                must be 0
``E0``     a burst cut short                                  the model's
=========  =================================================  ==========
