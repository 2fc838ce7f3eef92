# Mistle-EGE

Mistle-EGE is the compressed-row embedding gather subsystem of a recommendation
inference accelerator, one per HBM stack. It takes two indices per cycle,
looks up each row's offsets in a directory cache, reads the compressed row over
its own AXI4 read port, checks its CRC-32, unpacks it into a 64-element INT8
tile with its BF16 scale, and sends the tile east. It is a strip of eight
identical gather slices (`ege_slice`, hardened once and placed eight times)
with shared logic at the west end (`ege_top`), built in ASAP7 at 1.125 GHz
(888 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/img/slice_route5.png" width="240" alt="routed ege_slice, run slice_r5">

<img src="runs/img/top_route14.png" width="720" alt="routed ege_top, run top_r14">

The pictures are the routed slice of run `slice_r5` (90.72 x 181.44 um): the
directory banks in the north corners, the staging halves in the south corners,
and the lanes across the middle on M6; and the routed top of run `top_r14`
(881.712 x 182.25 um), whose crossings run over the slices on M6 between
the repeaters in the channels. The top of record, `top_r14g`, is the same
layout with other cell flavors.

**Status: release 1.0, the slice signed off, the top not.** Release 1.0 is
commit `f660062`. `make signoff` ran whole from a clean checkout of it, its
steps side by side (4 h 5 min), and `signoff run --release` ran at both
levels on that build. The slice rebuilt bit for bit as `slice_r5` and is
signed off: SIGNOFF PASS in the run (28 groups) and in its release run, with
+4.6 ps of setup at SS, +3.7 ps of hold at FF and 0.82% of drop. The top of
that run, `top_r12` (`runs/top_r12.rst`), ends in SIGNOFF FAIL with 22
groups passed, among them clocks, equiv, rtl, levels, gatesim, bench and
mutants; the record group failed only on the setup figure, which was then
recorded again. Its release run, whose bars allow nothing open, ends in
SIGNOFF FAIL with 23 groups passed (record among them, on the renewed
figures) and routing, ir, drc, lvs, slack and electrical failed. Of the
project's checks, physical checks, scan flush, views and their read-back,
four-state, latency and the proof pass, and flat timing fails.

**Top of record since release 1.0: `top_r14g`** (`runs/top_r15.rst`),
`top_r14`'s routed database (commit `0d2f705`, `runs/top_r13.rst`) through
the top's final steps as committed at `645d805`, whose new first step swaps
cells between their R, L and SL flavors on the routed top's own extraction
(`flow/scripts/top_vt_eco.tcl`). A swap keeps each cell's outline and pins,
so no wire changed. Signed off whole in the working tree (`--record`):
SIGNOFF OPEN with 25 groups passed and routing, drc, lvs and electrical open, each under its pending row. Against `top_r14`: setup -67.7 to +9.4 ps and hold -0.8 to
+9.3 ps at sign-off (the slack group passes, and its pending row is
gone), slew pins at SS 141 to 63, flat setup -91.1 to -15.7 ps;
routing, drc and lvs are `top_r14`'s. `top_r14`'s changes against
`top_r12`: each crossing wire's guides back on its track's gcell row before
detailed routing, BUFx8 repeaters, M9 straps centred on the bumps, hold
cells on setup-failing paths stepped down at global route, unneeded hold
cells taken out, and one channel tap buffer back. No `make signoff` from a
clean checkout has been run on these commits, and the hand-off views in
`doc/integration.rst` are still release 1.0's.

The RTL was frozen at commit `450c89d`. One change at the top level has been
made since, in commit `1d1672e`. The top's stations and table registers load
through enables instead of clock gates, because the gated registers came up
to 118 ps late in the clock tree and spread the top's port registers 79.0 ps
(44.4 ps allowed). The head's table fields also got a register of their own,
because the table read into the resolve stage missed setup by 24.8 ps at SS.
No port's cycle timing changed, and the slice's RTL is as frozen. The commits
after `f660062` add bench checks, proofs and documents, and the flow changes
of `top_r13` to `top_r15`; none changes the RTL.

Open on `top_r14g`, each with its row in `signoff/pending`:

- Slew: 63 pins over the 320 ps limit at SS, 51 at TT and 73 at FF. The
  scan enable of the east block is one BUFx24 for 91 SE pins behind 78 um
  of M2 to M4 (363 ps at FF), and the west pins' input registers (SDFHx1)
  drive their lane inverter and the next flop's SI about 30 um away (421 ps
  at SS). The flavor swaps cannot reach either. The slew ECO (`make
  top-eco`) repaired most of them on `top_r14` (`top_r14e`: 8 pins at SS),
  but it writes back the database that it extracted, whose re-encoded wires
  lost the router's minimum-area patches (42,143 checker markers), so it is
  not part of `make signoff`.
- Top routing: 316 detailed-route violations after six passes, 227 of the
  router's markers within 5 um of the west edge, 184 of them at y = 115 to
  120 um beside AR station 5 and R station 4, whose cells the placer put
  against the AXI pins of ports 4 and 5; 362 markers at sign-off, 72 of
  them M6 shorts on 14 reserved tracks shared by two crossings in too-full
  gcell rows; 36 LVS shorts; 5 drc rule items with 21 markers. A region that
  kept the AR stations on the slice side (`top_r15`) cleared the pins'
  first 5 um but jammed the block's interior (3,740 violations), and was
  taken out again. Global routing was started with 12,025 overflow, not
  zero.
- Flat timing, with the coupling between the levels: -15.7 ps of setup at
  SS on one endpoint, `scan_in[3]` into slice 0's chain. The slices'
  Liberty views time paths through the slices up to about 100 ps more
  kindly than flat timing does, and the flavor swaps bring such paths to
  110 ps at the top only where a cell on them has a faster flavor left.
- One mutant survives the top's mutants group: `clk` inverted at the clock
  gate of entry 2 of slice 0's row queue, which then loads half a cycle
  early. `make formal-rowq` proves by k-induction that the row queue's
  outputs do not change with it while `scan_en` is low and its inputs come
  from registers on `clk`, and checks that the slice drives them so. It
  shows only with `scan_en` high (`make formal-rowq-test`), when the scan
  flops shift, so no bench run can catch it (design review M1). The slice's
  own run left four survivors in the directory cache's replacement logic
  (`rtl/ege_lookup_tags.sv`), which change only which directory lines are
  fetched again. The bench's misses run now counts the fills of every line
  through a fixed order of lookups in every set (checks `lru_victim` and
  `failed_fill_victim`), and the slice's mutants group catches all four: 30
  of 30 and 20 of 20, up from 28 and 18 (`signoff --only mutants` at
  `add8766`, design review M2).

## Targets and results

Each figure names the run that made it and the commit it ran at. The runs are
recorded in `runs/`. The figures of `top_r14g` are those of its whole
sign-off and of the project checks run on it in the working tree at commit
`645d805`, on `top_r14`'s routed database (`0d2f705`); those of `top_r12`,
release 1.0's `make signoff` at `f660062`; the
bench, coverage and mutant figures those of CI and of the whole sign-off
runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888 ps at SS, 0.63 V, 100 C, 27 ps uncertainty | +4.6 ps setup at SS (output path; +33.3 ps inside), +3.7 ps hold at FF, both modes met | `slice_r5`, sign-off at `bda52c6` |
| Core clock, top | 888 ps | +9.4 ps setup at SS, +9.3 ps hold at FF, both modes, routed with 316 violations left (`top_r14` before the flavor swaps: -67.7 and -0.8 ps; `top_r12`, release 1.0: -115.4 and +5.3 ps, 813 violations) | `top_r14g` sign-off at `645d805` |
| Registers across a slice boundary | within 30 ps | port registers within the 44.4 ps window at every corner (clocks group passes); at SS the top's registers beside slices 0, 4, 5 and 7 lie within the slices' own range or up to 19.3 ps after it, beside slice 3 up to 36.5 ps after it (743.8 to 761.4 ps against 652.2 to 724.9 ps; flow's extraction) | `top_r14` sign-off and route report (`runs/top_r13.rst`) |
| Ring clock | 5 ns, asynchronous | met in the slice | `slice_r5` |
| Throughput | at least 2,000 rows per 1,000 cycles | 2,000 | bench `+test=workload` |
| Slice cells | about 24,000 (estimate) | 42,143 placed after routing (36,801 at synthesis) | `slice_r5` |
| Top cells | about 16,000 (estimate) | 42,965 at synthesis (37,563 buffers and ties aside), 61,193 after routing with the repeaters and hold cells (fillers, decaps and taps aside) | `top_r14g`, `make check-slvt` |
| Slice outline | 1:2, 46% starting utilization | 90.72 x 181.44 um, 46.3% | `make check-util` (`slice_r5`) |
| SLVT share | at most 35% of cells | 17.4% (slice), 25.2% (top, 15,445 of 61,193), 18.6% overall | `make check-slvt` (`slice_r5`, `top_r14g`) |
| Channel width | at most 12 um | 11.664 um | `make check-channels` (`top_r14g`) |
| Latency per slice | at most 4 cycles each way, equal sums | R 1 or 2, tile 2 or 1, sum 3 for every slice | `make latency` |
| Reserved M6 tracks | empty in the routed slice, supplies included | 0 of 8,890 M6 shapes too close | `make check-reserved` (`slice_r5`) |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.82% VDD and 0.80% VSS; top 1.77% VDD and 1.99% VSS (`top_r14`: 1.77% and 1.99%); sums 2.58% and 2.79% | `slice_r5` sign-off, `top_r14g` sign-off, `make check-ir-sum` |
| Flat timing, both modes | met with extracted parasitics | -15.7 ps setup at SS in func, +5.3 ps hold at FF, shift met, with the coupling between the levels on the reserved M6 tracks (`top_r14`: -91.1 and -0.8 ps; `top_r12`: -133.6 ps setup, hold met) | `make flat-timing` on `top_r14g` with `slice_r5` |
| Scan | every chain flushes | 8 chains of 47 to 1,014 flops (slice) and 454 to 9,451 (top, through the slices and back west) | `make scan-flush` (`slice_r5`, `top_r14g`) |
| Bench coverage | 90% of lines and branches | 100% and 100% (both levels) | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (the survivor, a clock inversion at a row-queue entry, is proved unobservable with `scan_en` low by `make formal-rowq`); slice 30 of 30 and 20 of 20 | `top_r12` sign-off; the slice's `signoff --only mutants` at `add8766` |

## Using it

The project needs these tools on the PATH: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and `rumur` for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench and coverage on both levels, the reference model's tests, the slice through global placement with the floorplan checks, early sign-off of both levels, mutants; steps that do not wait on each other run side by side (about 12 minutes on 15 idle cores) |
| `make signoff` | both levels from the RTL to GDS, the hand-off views of both levels and their read-back, `signoff run` in full on both levels, and the project's own checks below (outside CI, some hours) |
| `make slice-final`, `make slice-views`, `make top-final` | the flow of each level under `build/flow/`; the top's final steps begin with the flavor swaps on the routed top (`top_vt_eco.tcl`) |
| `make views`, `make views-check` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) in `build/views/`, and their read-back in OpenROAD and KLayout |
| `make top-eco` | the slew ECO on the routed top (repair, then the nets that it touched routed again with every other wire held, then the flavor swaps) in `build/flow/ege_top_eco/`, whose final views then replace the top's; not part of `make signoff`, since on `top_r14e` its route left 42,143 checker markers (`top_r14`: 362) |
| `make physical-checks` | starting utilization, SLVT share, channel widths, reserved M6 tracks and the summed IR drop |
| `make scan-flush`, `make flat-timing` | a shift through every chain of the final netlists, and flat timing of the top with every slice |
| `make fourstate`, `make latency` | the four-state reset simulation and the per-slice latency measurement |
| `make model` | the Murphi models of the directory cache (about 7 minutes) |
| `make formal` | the proof that the index port's head table register always holds the head's table fields (SymbiYosys, `abc pdr`), and `make formal-rowq`, the proof that the top's surviving mutant cannot reach the row queue's outputs |
| `make bench-test` | six RTL patches on which the bench's reset, credit and replacement checks must fail |

Each project check has a `-test` target that runs it on a failing input.
`build/` holds every result and is rebuilt from the committed files.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ege_pkg.sv` holds the sizes |
| `sim/` | the project's SRAM models (overwrite semantics, the macros' own pins) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/`, `tests/` | the Python reference model, its tests and the generated cases |
| `formal/` | the directory cache's Murphi models and the head table register's proof |
| `constraints/` | SDC of both levels, both modes |
| `flow/`, `mk/` | flow settings and hooks by level and stage |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, bus plan, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
