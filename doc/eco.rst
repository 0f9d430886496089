Metal-only ECO flow
===================

From release 2.1 the base layers of ``pirita_demod`` hold spare cell
clusters, and every net of the base has one free load.
A fix found after the base masks are made is therefore built from spare
cells and new wiring on Metal1 to Metal3 alone, which changes five masks:
Metal1, Via1, Metal2, Via2 and Metal3.
The flow below turns a changed RTL, or a netlist change such as a delay cell
in front of a pin, into such a layout and its reports, and the sign-off
configurations of both grades judge the result against the base.
The floorplan document gives the clusters and the integration notes give the
spare inventory for the chip team.

Inputs
------

================================  =============================================================================
Make variable                     Meaning
================================  =============================================================================
``ECO``                           name of the change, used for the work folder ``build/eco/ECO`` and new nets
``ECO_BASE``                      results folder of the routed base, ``build/flow/results`` by default
``ECO_BASE_SHA256``               sha256 of the base's ``6_final.def`` (16 hex digits or more); the flow stops
                                  when the base differs
``ECO_RTL_PATCH``                 a patch against ``rtl/`` (``patch -p1`` from the work folder), for a change of
                                  function
``ECO_INSERT``                    ``KIND:INSTANCE/PIN``, a spare of a one-input kind put between a pin and its
                                  net, for a change of timing alone
``ECO_WATCH``                     ports whose worst paths each timing report gives, ``out_tready`` by default
``ECO_SOURCES``                   a folder of patches against ``tb/``, ``tests/cases/`` and ``design.json``
                                  (``tb.patch``, ``cases.patch``, ``design.patch``), for a change of function
                                  that the testbench must see
``ECO_SCAN_DELAY``                new registers whose scan input gets a spare delay cell, for hold in shift
================================  =============================================================================

The base is the release's routed database.
``make eco-base-build ECO_BASE_COMMIT=commit`` rebuilds it from the release
commit in a clone of its own (``build/eco_base/commit``, eight threads, as
the release was built) and prints its DEF checksum, which must equal the
one that the release notes give; ``make eco`` then takes that clone's
results folder as ``ECO_BASE``.
The flow checks the checksum again and copies ``6_final.def``,
``6_final.gds``, ``6_final.v``, the synthesized netlist and the spare list
into ``build/eco/ECO/base``.

Running an ECO
--------------

.. code-block:: sh

   make eco ECO=fix1 ECO_BASE_SHA256=36118ada17d80552 ECO_RTL_PATCH=fix1.patch THREADS=4
   make eco-signoff ECO=fix1

``make eco`` runs these steps, each with its log under ``build/eco/ECO``:

#. Base: the base files are copied and their checksum is checked.
#. RTL: ``rtl/`` is copied and patched, and ``design.json`` is rewritten to
   point at the copy, for the sign-off's ``rtl`` check.
   With ``ECO_SOURCES``, ``tb/``, ``tests/cases/`` and ``design.json`` are
   copied and patched as well, and the copy's ``design.json`` names the
   copied testbench and cases, with ``+case_folder`` on every run
   (``scripts/eco/design_json.py``).
#. Synthesis: the copy is synthesized with the release's script.
   A netlist change keeps the base's synthesized netlist.
#. Patch (``scripts/eco/patch.py``): registers and outputs of the new
   netlist are paired with the base's by name.
   Every net of the new netlist is simulated on random words against the
   base's nets, with the register outputs, ports, macro outputs and clock
   gates as free inputs and ``scan_en`` and ``test_mode`` at 0, and each
   candidate pair is proved equal by a solver.
   An undecided proof counts as not equal.
   The registers whose next state differs, the added registers and the
   changed outputs form the patch, cut at every net proved equal to a base
   net, so that only new logic remains.
   The patch is then mapped onto the spare kinds, the mapped netlist is
   proved equal to the patch, and each gate is given the nearest free spare
   of its kind.
   A changed register whose new next state is its own output while one
   patch input (its enable) is at one value is mapped without that input,
   and a spare ``mux2_1`` takes the enable last.
   Synthesis puts the enable, often a late handshake such as
   ``out_tready``, in the last gate ahead of ``D``, and a mapping for area
   would sink it deep into the patch.
   Where the nearest cluster has no free spare of that kind left, the next
   free one within the reach is taken and the report says so.
   Where no free spare of the kind is left within the reach, a gate given
   its spare earlier that holds one in this gate's reach moves to another
   free spare within its own reach, and this gate takes the one it held.
   Clusters whose tie-low net climbs to Metal4 give up no spare, because
   the route could not lay that net again on Metal1 to Metal3.
   A patch input taps, among the base nets proved equal to it, the nearest
   one with seven loads or fewer, so that no net passes the Liberty's eight.
   A net that lies on Metal1 to Metal3 alone is preferred to one that
   reaches Metal4 unless it is 150 um farther, because the route can lay it
   again whole.
   A data input that feeds two new pins gets a spare ``buf_4``.
   Clock and reset inputs get no buffer: each new flop taps a clock leaf
   and a reset net of its own.
   These taps are proved a second time with ``scan_en`` and ``test_mode``
   free, so that only nets equal in every mode remain: a reset is then taken
   after the reset synchronizer's ``test_mode`` bypass, and a flop is never
   cleared during shift.
   An added register takes a spare ``sdfrbp_1``, which is renamed to the
   register's synthesized name.
#. Scan: each new flop is stitched into a chain in metal, between two
   ``clk`` flops that follow each other in the chain (never at a chain's
   ends and never ahead of a lockup latch), so that the previous flop's
   output reaches its ``SCD`` and its ``Q`` the next flop's ``SCD``.
   New flops go to the currently shortest chains first, so that the eight
   lengths stay within one flop of each other, and among those orders the
   one with the least added wire is taken.
   Its ``SCE`` taps the nearest net of the ``scan_en`` tree with a free
   load, each such net proved equal to the port.
   The step writes the new chain report (``scan_chains.txt``).
   Every base gate that the patch leaves unloaded has its inputs moved to the
   nearest cluster's tie-low net.
   The step writes the change list, a JSON list of pin moves, and a report.
#. Route (``scripts/eco/route_eco.py``): the change list is applied to the
   base DEF.
   Each pin that leaves a net is cut there, together with the net's wiring
   that then ends dead, back to its first branch, on Metal1 to Metal3 only.
   Wiring that touches a held via (Via3 and above) stays with it, because
   the via's Metal3 pad alone is below the minimum area.
   Where the cut leaves a held piece below its layer's minimum area, such as
   a short Metal2 wire between two vias, the removed wire that ended on it is
   kept from that end for just the missing area, clear of the pin that left.
   A cluster's tie-low net, which runs from pin to pin of its spares, is
   routed again whole when a spare leaves it, and so is every other touched
   base net whose wiring lies on Metal1 to Metal3 alone.
   A touched net that reaches Metal4 keeps its wiring, and the new piece
   joins it at its nearest held pin.
   Where the router leaves violations at such a pin, the route is repeated
   with that net joined at another of its pins.
   A via that the router drops onto the joined pin beside the net's held via
   there, too near for cut spacing, is left out where the held wiring
   already joins its upper metal to the pin.
   The new pieces are routed on Metal1 to Metal3 in a scratch layout in which
   every other net is special, so that the router can't move it, and are
   then spliced into the DEF.
   An antenna on a new piece is mended by a spare ``antennanp`` of the
   nearest cluster, one for each net, and the route is repeated.
   The route takes six attempts at most, and a net that still breaks the
   antenna rule with its diode, or violations left after the last attempt,
   stop the ECO.
#. Checks: the layout check compares the ECO DEF with the base (same cells
   in the same places, only listed pins moved, every removed or added shape
   on Metal1 to Metal3, every touched net in one piece), and the GDS of the
   ECO is compared with the base's layer by layer.
   Either fails the run on a fault.
#. Timing: the base and the ECO are extracted as the hand-off views are and
   timed at both corners for both grades and for scan shift, one corner a
   session.
#. Scan hops: hold in shift at the fast corner into every moved scan input
   (``scripts/eco/hop_hold.py``) must be met.
   A miss names the register, which ``ECO_SCAN_DELAY`` then gives a spare
   ``dlygate4sd3_1`` ahead of its ``SCD``.

``make eco-signoff`` runs ``signoff/pirita_demod_eco.toml`` and
``signoff/pirita_demod_140_eco.toml`` with ``-D eco=ECO``, side by side,
for a trial.
Each adds ``[frozen]`` with the base DEF as its start, keeping
``base_layers``, ``pins``, ``pin_order`` and ``outline``, with Via3 to
TopMetal2 held; ``equiv`` compares the layout with the resynthesized netlist
and ``rtl`` with the patched RTL.
The target runs the checks that judge a layout change (``ECO_CHECKS`` in
``eco.mk``).
The testbench, coverage and mutants are left to the RTL's own release
process: a change of function needs the model and the testbench updated and
reviewed before the ECO is released, and the locked testbench can't be
changed here.
Power and drop are left out because the patch adds a handful of cells to the
base's 29,000.

Release 2.2: a change of function
---------------------------------

Release 2.2 set bit 23 of the status word, ``no_preamble`` (specification,
Preamble-absent flag), as a metal-only ECO on release 2.1's routed
database, with the RTL, testbench, case and bench-list changes as patches
applied to a copy and two sign-off configurations of its own (commit
c12df23, run record ``runs/no_preamble.rst``).
Release 3.0 took those patches into ``rtl/``, ``tb/``, ``tests/cases/`` and
``design.json``, so the ECO's sources and configurations have left the
design; the release notes say how release 2.2 is rebuilt from its commit.

Trials on the base
------------------

``make eco-trials`` runs two trials on release 3.0's layout, which
``make eco-base-build`` rebuilds from commit 21bf2c6 when it is missing
(``6_final.def`` sha256 4ff659f07e853876).
With a base from a release commit the ECO takes that commit's RTL and
design description, so the patch meets the RTL that the layout was built
from.
The trials show the spare mix and the headroom without changing the
design:

* ``decision511``, a change of function: decision 511 (word 15, bit 31, a
  tail bit that is always 0) is set from the packet count's parity at the
  packet's start (``tests/cases/eco_trials/decision511.patch``), one
  ``clk`` flop and a few gates;
* ``adin_hold``, a netlist change: a spare delay cell ahead of worker 0's
  SRAM data input 55 (``tests/cases/eco_trials/adin_hold.insert``).

Each is signed off with the two trial configurations above, and the
functional trial also passes ``make eco-own-checks`` on its layout.

The report
----------

``build/eco/ECO/report.txt`` collects:

* the registers and outputs that changed, the patch cells by kind, each
  spare used with its cluster, the nearest cluster and its distance from the
  centroid of its connections, and the equal nets used as cuts;
* the clock and reset taps with the number of base nets equal to each with
  scan held and in every mode, and each new flop's clock and reset net;
* the scan stitching (chain, the flops on either side, the wire added, the
  scan enable net) and the chain lengths before and after;
* the stock notes, where a nearer cluster had run out of a kind;
* each tapped or released net's loads before and after (antenna diodes
  aside, as the fanout limit counts);
* the dead gates tied off;
* for each grade and corner, the worst setup and hold slack and setup TNS of
  the base and of the ECO, the worst paths from each watched port, and the
  worst setup and hold path through every patched cell and into every moved
  pin;
* the per-layer comparison with the base's GDS, naming each changed layer
  and its changed area;
* the layout check;
* hold in scan shift at the fast corner into every moved scan input.

A change is ready for release when both ECO configurations pass the checks
of ``eco-signoff``, every changed layer is one of the five, no tapped net
has more than eight loads, and the timing report meets both grades.

Limits
------

* The patch keeps removed registers in place; their logic stays live.
* Only changed outputs driven through a port buffer are handled.
  An added register with a preset, and a latch, are refused.
* Mapping keeps the best of three mappings (all kinds, without
  ``nand2_1``, without ``nor2_1``) by the clusters it needs; the stock is
  weighed only when each gate is given its spare.
* The cut removes dead-ended wiring on Metal1 to Metal3 beyond the pin
  itself, and tie-low nets and touched nets on Metal1 to Metal3 are routed
  again whole, so more wiring changes than the new pieces alone.
  Wiring above Metal3 is never touched.
* An antenna is mended by a spare diode only.
* A router via left out beside a held via takes its landing on the pin
  with it (the router's wire and patches on the via's lower metal).
  Where that landing also reaches another pin or another new piece, the via
  stays, and its cut spacing violation stops the ECO.
  A layer change within Metal1 to Metal3 is not tried.
* The layout check looks for shorts of the new shapes and for spaces and
  notches narrower than the layer's minimum spacing around every added or
  removed shape on Metal1 to Metal3, measured along x and along y, and
  passes those that the base already has.
  Corner-to-corner spacing, the wider spacing of wide metal and the cut
  layers are left to the sign-off's ``drc`` and ``routing``.
* A new flop's scan hop is placed by the chain order of the base, so a hop
  near the flop on a shortest chain may not exist, and the scan wire added
  can reach a few hundred um on Metal2 and Metal3.
* Taps are proved with the inputs free or held as ``--constant`` says; a
  clock or reset net is proved again in every mode, a data net only with
  ``scan_en`` and ``test_mode`` at 0, which shift does not use.
