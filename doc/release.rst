.. ============================================================================
.. release.rst : Crosswind-RTSA release 1.0
.. ============================================================================

================================
Crosswind-RTSA release 1.0
================================

-----------
1 Contents
-----------

Release 1.0 is Crosswind-RTSA at full size in ASAP7 at 1.0 GHz: rtsa_top with
four copies of the hardened partition rtsa_channel, 125,252 synthesized cells
and 28 SRAMs. Its build inputs are those of commit dceb363. The commits after
it change only documents and run records, never a file that the build reads.
One ``make signoff`` from a clean checkout of that commit (run r13) gave
SIGNOFF PASS at both levels, passed every project check, and matched the
recorded figures of runs/signoff.csv.

The release holds the following items.

=======================  ===================================================
item                     where
=======================  ===================================================
RTL and testbench        rtl/, tb/, model/, tests/cases/
constraints, both modes  constraints/
flow scripts             flow/, scripts/, tools/, Makefile, mk/
sign-off configuration   signoff/
specification            doc/plan.rst, doc/interface.rst
design review            doc/design_review.rst
integration notes        doc/integration.rst
run records              runs/ (r13 is the release run)
hand-off views           build/handoff, made by ``make`` (not committed)
=======================  ===================================================

The hand-off folder holds, for each level, the GDS, the LEF, Liberty and SPEF
at SS, TT and FF, the final netlist, an SDC of each mode and corner that
reads without the sign-off command's helper, and the hold-buffer report.

----------------
2 How to rebuild
----------------

Each command below runs from a clean checkout with build/ empty. The flow
pins its thread count (THREADS, default 8), and a rebuild gives the same
DEF at every stage.

=====================  ============================================================  ===========
command                result                                                        time (r13)
=====================  ============================================================  ===========
``make``               both levels to GDS and the hand-off folder                    7 min
``make signoff``       the same, the sign-off command on each level and the          44 min
                       project's checks
``make ci``            the landing checks (bench, coverage, mutants, placement,      19 min
                       equivalence, early sign-off, failing cases)
=====================  ============================================================  ===========

-------------
3 Open items
-------------

signoff/pending has no row. The items below stay open in this release.

- Repeated SSB messages for one channel can delay the gate's reply past its
  64-cycle bound (design review P-6).
- A transform that waits for the other half's can exceed 7,000 cycles when a
  start count places a window within about 520 samples of an open one
  (design review P-7).
- The top's hold buffers rose from 3.66% to 5.81% of its cell area with the
  partition's new views, for a cause not yet found (run r10).
- The surviving mutants that no input reaches, and the two partition
  survivors left open, are listed in section 14 of the specification.
- The testbench checks only that scan_out is known. The chains are shifted by
  the project's scan check on the final netlists.
