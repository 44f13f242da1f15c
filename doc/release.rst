Release 1.0
===========

Release 1.0 of the receive flow-steering and reorder unit is commit 667b1cd. A clean
``make signoff`` of that commit, on an empty build folder, rebuilt both levels from the RTL to
GDS, wrote every hand-off view, ran the project's own checks and the sign-off command at each
level, in 4 h 53 min; ``signoff run signoff/NAME.toml --release`` then ran at each level on the
same databases. The run record is Release run of 667b1cd (``runs/release_run.rst``). The records
of the run were added by the commit after 667b1cd, which changes no input of the flow.

**The design is not signed off.** The partition ``rss_port`` passes sign-off, with the release
bars too. The top ``rss_top`` does not, as listed under Known weaknesses.

Contents
--------

- The RTL of both levels, frozen since 10fc27e, with the SRAM, clock gate and synchronizer
  wrappers (``rtl/``).
- The self-checking testbench and its runs (``tb/``), the reference model with its self-tests,
  its case generator and the two Murphi models (``model/``), and the generated cases with the
  four-state reset bench (``tests/``).
- The constraints of both levels in ``func`` and ``shift`` (``constraints/``) and the long-life
  set-up script (``flow/longlife.tcl``), which runs on its own against the installed kit.
- The implementation flow, one Tcl script a stage with a checkpoint each, driven by the
  ``Makefile``: synthesis, floorplan, power grid, scan, placement, scan stitching, the top's
  designed clock tree, clock-stage repair, global and detailed route, the repair stage, the
  final database, GDS and views, and the project's own checks.
- The sign-off configurations of both levels and the pending list (``signoff/``).
- The documents (``doc/``) and the run records with the layout pictures (``runs/``).

The hand-off views are built, not committed: ``make signoff``, ``make backend`` or
``make views`` writes them to ``build/LEVEL/views/`` (GDS, LEF abstract, Liberty at SS, TT and
FF, gate netlist, SPEF and the SDC of each mode). The integration notes describe their use.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run of ``make signoff``
     - ``--release``
     - project's own checks
   * - ``rss_port``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - all PASS
   * - ``rss_top``
     - SIGNOFF FAIL: 24 passed; failed drc, clocks; open ir, slack, electrical, record
     - SIGNOFF FAIL: 24 passed; failed ir, drc, slack, clocks, electrical, record (every open
       item fails under the release bars)
     - scan shift, SLVT share, floorplan and four-state reset PASS; flat timing, flat clock,
       clock check and trunk share MISS

The top's drc and clocks groups failed only because their rows still stood on the pending list
of 667b1cd while nothing failed under them: the clock feeds' spacing rule and the repaired leaf
nets had cleared both. The rows are gone since. Every other miss of the top stands on the list,
so a run of the same databases with today's list reads SIGNOFF OPEN; that run was not made.

Known weaknesses
----------------

Each of these is a row of ``signoff/pending`` or a listed weakness of the README, with figures
from the release run.

- ``rss_top:slack`` and ``flat-timing-rss_top``: setup -13.2 ps at SS on 3 of 22,585 endpoints
  (TNS -19.0 ps), behind a hold buffer on the launching register's output; hold -0.9 ps at FF
  on one scan input, in ``func`` and ``shift``.
- ``rss_top:electrical``: 21 clock buffer inputs over the 90 ps slew limit, up to 149.3 ps.
- ``rss_top:ir``: static drop 1.63% on VDD against 1.5%; VSS 1.34% passes.
- ``flat-clock-rss_top`` and ``clock-tree-rss_top``: ``clk`` insertion 615.1 ps and skew
  121.2 ps flat at SS (limits 590 and 100), ``ring_clk`` skew 147.4 ps.
- ``trunk-share-rss_top``: 88.3% of the top's clock trunk on M6-M7 against 90%.
- ``rss_top:record``: the top has no row in ``runs/signoff.csv``, since its run does not pass.
- ``model-replaced-flow``: a replaced flow that returns with a sequence number from 0 to 16
  restarts at the expected number 0 (design review, items M1 and M2). The outcome is the
  specified one and the bench checks it, but the two-way table cannot tell a replaced flow from
  a new one.
- The partition's Liberty models are written without the long-life derates, so the top's
  sign-off reads the partition boundary up to 71 ps optimistically; flat timing is the figure
  for those paths.
- Timing and power through the SRAMs rest on typical-only views and are estimates.
- In the RTL check of the top, 24 of 33,250 compare points rest on 20,000 random cycles, not on
  a proof.
- The release run's global route missed the project's 10 ps rule for setup (-41.1 ps after its
  repair), and the detailed route went on because the release must end in a routed database.
- The repair stage routes the whole top again (87 minutes); a reroute of the changed nets alone
  stops with DRT-1231.
