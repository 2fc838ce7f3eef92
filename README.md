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

<img src="runs/img/top_route14l.png" width="720" alt="routed ege_top, run top_r14l">

The pictures are the routed slice of run `slice_r5` (90.72 x 181.44 um): the
directory banks in the north corners, the staging halves in the south corners,
and the lanes across the middle on M6; and the routed top of record,
`top_r14l` (881.712 x 182.25 um), whose crossings run over the slices on M6
between the repeaters in the channels.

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

**Top of record since release 1.0: `top_r14l`** (`runs/top_r14l.rst`),
`top_r14`'s routed database (commit `0d2f705`, `runs/top_r13.rst`) through
the top's slew ECO and final steps as committed at `b460c7e`. The ECO
(`flow/scripts/top_eco.tcl`) chooses its repair on an extracted copy of
the routed top and replays the edits on the routed database as the router
wrote it, then routes only the nets that it touched, in three rounds; the
third gives the buffers of nets still over the slew limit a twin for half
their loads. The final steps then swap cells between their R, L and SL
flavors for setup and hold (`flow/scripts/top_vt_eco.tcl`), which changes
no wire. Signed off whole in the working tree (`--record`): SIGNOFF FAIL
with 25 groups passed, slack and ir among them, and routing, drc and lvs
open under their pending rows. Electrical failed only because its pending
row had nothing left to cover. The row was taken out, and the electrical
group run alone then passes. Against `top_r14g`, the top of record before
it (the same routed database with the flavor swaps alone): slew pins at
SS, TT and FF 63, 51 and 73 to none, flat setup -15.7 to +5.1 ps (flat
timing now passes), and setup and hold still met (+10.1 and +9.3 ps); but
the checker's route markers rose from 362 to 585, drc from 21 markers to
100 and LVS shorts from 36 to 49, from the ECO's route beside held wires.
`top_r14`'s changes against `top_r12`: each crossing wire's guides back on
its track's gcell row before detailed routing, BUFx8 repeaters, M9 straps
centred on the bumps, hold cells on setup-failing paths stepped down at
global route, unneeded hold cells taken out, and one channel tap buffer
back. No `make signoff` from a clean checkout has been run on these
commits. `make views views-check` wrote and read back `top_r14l`'s hand-off
views in the working tree (every check passes), but the figures in
`doc/integration.rst` are still release 1.0's.

The RTL was frozen at commit `450c89d`. One change at the top level has been
made since, in commit `1d1672e`. The top's stations and table registers load
through enables instead of clock gates, because the gated registers came up
to 118 ps late in the clock tree and spread the top's port registers 79.0 ps
(44.4 ps allowed). The head's table fields also got a register of their own,
because the table read into the resolve stage missed setup by 24.8 ps at SS.
No port's cycle timing changed, and the slice's RTL is as frozen. The commits
after `f660062` add bench checks, proofs and documents, and the flow changes
of `top_r13` to `top_r15` and the ECO of `top_r14l`; none changes the RTL.

Open on `top_r14l`, each with its row in `signoff/pending`:

- Top routing: 585 checker markers, 49 LVS shorts and 8 drc rule items
  with 100 markers. 375 of the markers lie within 5 um of the west edge,
  242 of them at y = 115 to 120 um, in pin access beside AR station 5 and
  R station 4, whose cells the placer put against the AXI pins of ports 4
  and 5. A region that kept the AR stations on the slice side (`top_r15`)
  cleared the pins' first 5 um but jammed the block's interior (3,740
  violations), and rerouting the nets there alone with every other wire
  held (`top_r14h`, `top_r14j`) left more violations than it started
  from. 72 are M6 shorts on reserved tracks at y = 9.8 to 10.2 um over
  slices 0 to 3, where the track assignment merged five crossings at AR
  mid station 4 into one signal on one track; the fix is in
  `runs/top_r14l.rst` and needs a run from the floorplan. Global routing
  was started with 12,025 overflow, not zero.
- Held wires: the ECO's route holds every kept wire as special wiring, and
  the router does not judge every rule against special wiring, so its own
  count (55, 16 and 8 violations in the three rounds) is far below what
  sign-off then finds. Each round added corner-spacing and end-of-line
  markers beside kept wires.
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
recorded in `runs/`. The figures of `top_r14l` are those of its whole
sign-off and of the project checks run on it in the working tree at commit
`b460c7e`, on `top_r14`'s routed database (`0d2f705`); those of `top_r12`,
release 1.0's `make signoff` at `f660062`; the
bench, coverage and mutant figures those of CI and of the whole sign-off
runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888 ps at SS, 0.63 V, 100 C, 27 ps uncertainty | +4.6 ps setup at SS (output path; +33.3 ps inside), +3.7 ps hold at FF, both modes met | `slice_r5`, sign-off at `bda52c6` |
| Core clock, top | 888 ps | +10.1 ps setup at SS, +9.3 ps hold at FF, both modes (`top_r14g`: +9.4 and +9.3 ps; `top_r14` before the ECO and the flavor swaps: -67.7 and -0.8 ps; `top_r12`, release 1.0: -115.4 and +5.3 ps) | `top_r14l` sign-off at `b460c7e` |
| Registers across a slice boundary | within 30 ps | port registers within the 44.4 ps window at every corner (clocks group passes); at SS the top's registers beside slices 0, 4, 5 and 7 lie within the slices' own range or up to 19.3 ps after it, beside slice 3 up to 36.5 ps after it (743.8 to 761.4 ps against 652.2 to 724.9 ps; flow's extraction) | `top_r14` sign-off and route report (`runs/top_r13.rst`) |
| Ring clock | 5 ns, asynchronous | met in the slice | `slice_r5` |
| Throughput | at least 2,000 rows per 1,000 cycles | 2,000 | bench `+test=workload` |
| Slice cells | about 24,000 (estimate) | 42,143 placed after routing (36,801 at synthesis) | `slice_r5` |
| Top cells | about 16,000 (estimate) | 42,965 at synthesis (37,563 buffers and ties aside), 61,239 after routing with the repeaters and hold cells (fillers, decaps and taps aside) | `top_r14l`, `make check-slvt` |
| Slice outline | 1:2, 46% starting utilization | 90.72 x 181.44 um, 46.3% | `make check-util` (`slice_r5`) |
| SLVT share | at most 35% of cells | 17.4% (slice), 25.2% (top, 15,405 of 61,239), 18.6% overall | `make check-slvt` (`slice_r5`, `top_r14l`) |
| Channel width | at most 12 um | 11.664 um | `make check-channels` (`top_r14l`) |
| Latency per slice | at most 4 cycles each way, equal sums | R 1 or 2, tile 2 or 1, sum 3 for every slice | `make latency` |
| Reserved M6 tracks | empty in the routed slice, supplies included | 0 of 8,890 M6 shapes too close | `make check-reserved` (`slice_r5`) |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.82% VDD and 0.80% VSS; top 1.76% VDD and 1.99% VSS; sums 2.58% and 2.79% | `slice_r5` sign-off, `top_r14l` sign-off, `make check-ir-sum` |
| Flat timing, both modes | met with extracted parasitics | +5.1 ps setup at SS in func, +5.3 ps hold at FF, shift met, with the coupling between the levels on the reserved M6 tracks (`top_r14g`: -15.7 ps setup; `top_r12`: -133.6 ps setup, hold met) | `make flat-timing` on `top_r14l` with `slice_r5` |
| Scan | every chain flushes | 8 chains of 47 to 1,014 flops (slice) and 454 to 9,451 (top, through the slices and back west) | `make scan-flush` (`slice_r5`, `top_r14l`) |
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
| `make top-eco` | the slew ECO on the routed top in three rounds (each chosen on an extracted copy, replayed on the routed database, and only the touched nets routed again with every other wire held), then the flavor swaps, in `build/flow/ege_top_eco/`, whose final views then replace the top's; part of `make signoff` |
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
