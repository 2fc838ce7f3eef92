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

<img src="runs/img/top_route20.png" width="720" alt="routed ege_top, runs top_r20 and top_r22">

The pictures are the routed slice of run `slice_r5` (90.72 x 181.44 um): the
directory banks in the north corners, the staging halves in the south corners,
and the lanes across the middle on M6; and the routed top of record,
`top_r22` (881.712 x 182.25 um), whose crossings run over the slices on M6
between the repeaters in the channels. The flow drew the same picture for
`top_r20`.

**Status: signed off. SIGNOFF PASS at both levels, and flat timing with the
coupling between the levels meets setup and hold at SS and FF in both
modes.** `make signoff` ran on a clean checkout of commit `4a006ba` with an
empty `build/` in 6 h 29 min (`runs/top_r22.rst`): it built the slice and the
top from the RTL to GDS, ECOs included, and all 16 of its steps pass; the
figures are in the table below. The commits after `4a006ba` change
documents only. `signoff/pending` is empty. `signoff run --release` was
not run on this build. The drc group ran the deck on 339 of the die's
1,691 windows, and asap7 has no LVS deck, so lvs traced the GDS's metal to
the cells' pins.

Release 1.1 (commit `5ff4084`, `runs/release_1_1.rst`) is an older top,
`top_r17f`, which misses the boundary skew (62.4 ps at SS). Release 1.0
(commit `f660062`) signed off the slice only.

The RTL was frozen at commit `450c89d`, and one change at the top level
was made after it, in commit `1d1672e`: the top's stations and table
registers load through enables instead of clock gates, which kept the
top's port registers within the clock window, and the head's table fields
have a register of their own, which met the table read's setup into the
resolve stage. No port's cycle timing changed, and the slice's RTL is as
frozen.

Open and weak points on `top_r22`:

- Flat margins are small: +5.2 ps of setup at SS (`u_tile_mid_0/in_ready`
  into slice 0's tile scale register) and +3.8 ps of hold at FF
  (`tile_ready[6]` into `u_tile_east_6`). The flat-timing ECO names its
  cells and their masters, so it fits this layout only; on another it stops
  at the first cell that differs (FLW-1151, FLW-1152), and its edits must
  then be chosen again from `make flat-timing`.
- The clock trim takes buffers of any threshold voltage, and two of its six
  cells are SLVT.
- Global routing starts with 11,719 overflow (M6 7,734, M5 2,434), not
  zero; the detailed router clears it in its own passes. Probes of
  the global route alone (`make top-grt-probe`, `runs/top_grt_probe.rst`)
  put the M6 overflow inside the channels, where the channels' own M6
  adjustment of 0.60 causes most of it (total 8,401 with none), and in the
  gcell column astride each slice's west edge, whose cause is not proved.
  No detailed route has been run on a lower adjustment.
- `flow/scripts/top_spine_fix.tcl` routes a clock spine net that changes M6
  tracks over a slice again in one row. The top of record has no such net,
  so the script stays in the tree outside the build and CI; it runs as a
  step of `make top-eco` at commit `04544a5`.
- The stages' stamps name the previous stamp by its full path, so a
  checkout at another path rebuilds every stage, and slice placement also
  reruns when `flow/scripts/scan_stitch.tcl` is newer than its stamp. Both
  only cause extra rebuilds.
- Memory: the slew ECO's third round, routed against the kept wires as
  ordinary nets, peaked at 43.9 GB at 12 threads (`top_r22`), so nothing
  large may run beside it on a 48 GB machine. Where the
  router stops at DRT-1231 (a kept net's pin without an access point), the
  route step takes that net's wire off and tries again.
- Reserved tracks over slice 0 are 85.9% used (812 of 945, bus nets 798,
  `make reserved-use` on `top_r22`), above the bus plan's 85% once scan,
  clock and reset nets are counted; no track is shared and no net leaves
  them.
- One mutant survives the top's mutants group: `clk` inverted at the clock
  gate of entry 2 of slice 0's row queue, which then loads half a cycle
  early. `make formal-rowq` proves by k-induction that the row queue's
  outputs do not change with it while `scan_en` is low and its inputs come
  from registers on `clk`, and checks that the slice drives them so. It
  shows only with `scan_en` high (`make formal-rowq-test`), when the scan
  flops shift, so no bench run can catch it (design review M1).

## Targets and results

Each figure names the run that made it and the commit it ran at. The runs are
recorded in `runs/`. The figures of `top_r22` are those of `make signoff`
with an empty `build/` on a clean checkout of `4a006ba`
(`runs/top_r22.rst`); those of `slice_r5` come from its sign-off at
`bda52c6`, and the slice that `top_r22`'s run built signs off with the same
figures; the bench, coverage and mutant figures come from CI and the whole
sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888 ps at SS, 0.63 V, 100 C, 27 ps uncertainty | +4.6 ps setup at SS (output path; +33.3 ps inside), +3.7 ps hold at FF, both modes met | `slice_r5`, sign-off at `bda52c6` |
| Core clock, top | 888 ps | +9.0 ps setup at SS, +6.9 ps hold at FF, both modes | `top_r22` sign-off in `make signoff` at `4a006ba` |
| Registers across a slice boundary | within 30 ps | 27.0 ps at SS and 28.1 ps at FF between registers that a path through a slice port joins, from the slices' `clk` pins at 437.1 to 471.8 ps (SS) | `make boundary-skew` on `top_r22` in `make signoff` at `4a006ba` |
| Ring clock | 5 ns, asynchronous | met in the slice | `slice_r5` |
| Throughput | at least 2,000 rows per 1,000 cycles | 2,000 | bench `+test=workload` |
| Read latency at full rate, 16 outstanding fetches | requirement: under about 64 cycles (estimate); specification: 56 cycles at the slice pins, which is 54 at AXI ports 0 to 3 and 52 at ports 4 to 7, from the AR handshake to the first R beat (section Outstanding fetches and staging cover) | 52 cycles, the largest fixed latency on all eight ports that keeps full rate; the 54 of ports 0 to 3 is derived, not measured apart | bench `+test=latency` |
| Slice cells | about 24,000 (estimate) | 42,143 placed after routing (36,801 at synthesis) | `slice_r5` |
| Top cells | about 16,000 (estimate) | 42,965 at synthesis (37,563 buffers and ties aside), 62,083 after routing with the repeaters and hold cells (fillers, decaps and taps aside) | `top_r22`, `make check-slvt` |
| Slice outline | 1:2, 46% starting utilization | 90.72 x 181.44 um, 46.3% | `make check-util` (`slice_r5`) |
| SLVT share | at most 35% of cells | 17.4% (slice), 24.7% (top, 15,343 of 62,083), 18.5% overall | `make check-slvt` (`slice_r5`, `top_r22`) |
| Channel width | at most 12 um | 11.664 um | `make check-channels` (`top_r22`) |
| Latency per slice | at most 4 cycles each way, equal sums | R 1 or 2, tile 2 or 1, sum 3 for every slice | `make latency` |
| Reserved M6 tracks | empty in the routed slice, supplies included | 0 of 8,890 M6 shapes too close | `make check-reserved` (`slice_r5`) |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.82% VDD and 0.80% VSS; top 1.66% VDD and 1.95% VSS; sums 2.47% and 2.76% | `slice_r5` sign-off, `top_r22` sign-off, `make check-ir-sum` |
| Flat timing, both modes | met with extracted parasitics | met: +5.2 ps setup at SS and +3.8 ps hold at FF, +5.2 ps hold in shift, with the coupling between the levels | `make flat-timing` on `top_r22` in `make signoff` at `4a006ba` |
| `scan_en` at the shift period | half the period, both levels | met: slice +2,765.8 ps setup and +26.7 ps hold, top +295.9 and +43.6 ps, flat +124.0 and +33.0 ps (worst of SS and FF) | `make scan-en-timing` on `top_r22` |
| Scan | every chain flushes | 8 chains of 47 to 1,014 flops (slice) and 454 to 9,451 (top, through the slices and back west) | `make scan-flush` (`slice_r5`, `top_r22`) |
| Bench coverage | 90% of lines and branches | 100% and 100% (both levels) | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 (the survivor, a clock inversion at a row-queue entry, is proved unobservable with `scan_en` low by `make formal-rowq`); slice 30 of 30 and 20 of 20 | `top_r22` sign-off; the slice's `signoff --only mutants` at `add8766` |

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
| `make top-eco` | the slew ECO on the routed top in three rounds (each chosen on an extracted copy and replayed on the routed database; the first two route only the touched nets with every other wire held, the third routes them against the kept wires as ordinary nets and repairs every marker), then the flavor swaps, in `build/flow/ege_top_eco/`; then the flat-timing edits of `flow/ege_top/flat_eco.txt` (`top_flat_eco.tcl`, routed against the kept wires as ordinary nets) in `build/flow/ege_top_flat_eco/`, whose final views then replace the top's; part of `make signoff` |
| `make physical-checks` | starting utilization, SLVT share, channel widths, reserved M6 tracks and the summed IR drop |
| `make scan-flush`, `make flat-timing` | a shift through every chain of the final netlists, and flat timing of the top with every slice |
| `make boundary-skew` | the `clk` skew between the registers that a path through each slice port joins, on the flat design at SS and FF (at most 30 ps); `BOUNDARY_SKEW_DUMP=1` also writes the register pairs, which `scripts/flat_timing/skew_plan.py` turns into the skew range of each pair of clock domains and the trims that `CLOCK_TRIM` takes |
| `make scan-en-timing` | `scan_en` from its port into every SE pin at the 10 ns shift period with the port free, slice, top and flat, at SS and FF |
| `make check-floorplan` | the floorplan items of both placed levels (CI runs it on the slice at global placement); a level without its database fails |
| `make ring-clk-arrival` | `ring_clk` arrivals at the slices' pins and the top's ring registers on the routed top, at SS, TT and FF |
| `make top-grt-probe` | the top's global route alone, with each layer's overflowing gcells counted by place across the strip |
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
