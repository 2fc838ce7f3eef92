# Mistle-EGE

Mistle-EGE is the compressed-row embedding gather subsystem of a recommendation
inference accelerator, one per HBM stack. It takes two indices per cycle,
looks up each row's offsets in a directory cache, reads the compressed row over
its own AXI4 read port, checks its CRC-32, unpacks it into a 64-element INT8
tile with its BF16 scale, and sends the tile east. It is a strip of eight
identical gather slices (`ege_slice`, hardened once and placed eight times)
with shared logic at the west end (`ege_top`), built in ASAP7 at 1.125 GHz
(888 ps) with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/img/slice_route2.png" width="240" alt="routed ege_slice">

<img src="runs/img/top_route8.png" width="720" alt="routed ege_top, run top_r8">

The pictures are the routed slice of run `slice_r2` (90.72 x 181.44 um): the
directory banks in the north corners, the staging halves in the south corners,
and the lanes across the middle on M6; and the routed top of run `top_r8`
(867.024 x 181.44 um), whose crossings run over the slices on M6 between the
repeaters in the channels.

**Status: not signed off.** The RTL is frozen at commit `450c89d`; nothing
under `rtl/` has changed since. The slice is routed, has GDS and its hand-off
views, and its whole sign-off run (`slice_r2`, 24 groups passed) fails only
where `signoff/pending` says. The slice flow at HEAD (synthesis that keeps
every register pairable, row-end M5 pairs beside the SRAM halos, an own clock
leaf for each SRAM) has not produced a GDS: `slice_r3` and `slice_r4` were
stopped in detailed routing at 13 and 28 violations. The top is routed for
the first time (`top_r8`, picture above) and has GDS, with 11,502
detailed-route violations left after two passes (9,118 of them in the west
block) and -146.4 ps of setup at the slow corner. No sign-off run was made on
it, so the top's sign-off run of record is still that of the unrouted
`top_r1`. The open items are these, and each has a row in `signoff/pending`:

- Top routing: the global router had halved M6 over the slices (its twin of
  the slice covered M5); with that fixed, every crossing on a reserved track
  of its own between fixed repeaters, and the stations lined up with their
  tracks, the global-route overflow after ten rounds fell from 457,785 to
  9,874 (run `top_r8` in `runs/top_route.rst`). Its detailed routing is not
  clean: four fifths of what is left lies in the west block (35 um wide, 55%
  utilization), which is to be widened.
- Top floorplan: its lowest VSS rail lies on the die edge. The core cannot
  start a row up because the slices fill the die's height, and the detailed
  placer fails once the lowest row is removed; a die one row taller with the
  slices at y = 0.32 um is the next step.
- The slice's worst static drop is 1.06% of VDD against its 1% share, and eight
  clock pins of one leaf reach 64.3 ps of slew at typical against 60 ps
  (`slice_r2`); the fixes are in the slice flow and wait for a routed run.
- The top stitches its own scan flops between the slices, which the RTL does
  not describe, so the RTL and equivalence checks see 22 slice `scan_in` pins
  rewired.
- Flat timing, the top's IR run and the summed IR figures need the routed top.
- One mutant survives (a changed reset value of a slice's initial-credit
  delay), because the specification gives no port-visible cycle for it.

## Targets and results

Each figure names the run that made it and the commit it ran at. The runs are
recorded in `runs/`. The project checks ran at commit `ec2fdb1` on the
databases of those runs, and the bench, coverage and mutant figures are those
of CI.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888 ps at SS, 0.63 V, 100 C, 27 ps uncertainty | +5.9 ps setup at SS, +2.3 ps hold at FF, both modes met | `slice_r2` at `3c1f36a` (extracted, sign-off) |
| Core clock, top | 888 ps | -146.4 ps setup and -6.3 ps hold at SS, routed with 11,502 violations left (+2.5 and +9.1 ps after the tree in `top_c1`) | `top_r8` at `5f2310d`, two detailed-route passes (extracted by the flow, not sign-off) |
| Registers across a slice boundary | within 30 ps | slice pins 548 to 568 ps, area registers 773 to 797 ps, slices' own trees 190 to 253 ps after their pins; flat timing not run on a routed top | `top_cts_b4` at `638666c` |
| Ring clock | 5 ns, asynchronous | met in the slice | `slice_r2` at `3c1f36a` |
| Throughput | at least 2,000 rows per 1,000 cycles | 2,000 | bench `+test=workload` |
| Slice cells | about 24,000 (estimate) | 42,666 placed after routing (36,446 at synthesis; 36,805 with arrays mapped first) | `slice_r2` at `3c1f36a` |
| Top cells | about 16,000 (estimate) | 38,815 at synthesis, 59,730 placed after the clock tree with 11,589 hold buffers (282,573 with the eight slices) | `top_c1` at `638666c` |
| Slice outline | 1:2, 46% starting utilization | 90.72 x 181.44 um, 46.1% | `make check-util` |
| SLVT share | at most 35% of cells | 15.4% (slice), 25.5% (top after the clock tree), 16.9% overall | `make check-slvt` (`slice_r2`, `top_c1`) |
| Channel width | at most 12 um | 11.664 um | `make check-channels` |
| Latency per slice | at most 4 cycles each way, equal sums | R 1 or 2, tile 2 or 1, sum 3 for every slice | `make latency` |
| Reserved M6 tracks | empty in the routed slice, supplies included | 0 shapes too close | `make check-reserved` (`slice_r2`) |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 1.06% VDD and 0.88% VSS; top not run (not routed) | `slice_r2` at `3c1f36a` |
| Flat timing, both modes | met with extracted parasitics | not run: no routed top | `make flat-timing` |
| Scan | every chain flushes | 8 chains of 47 to 1,020 flops (slice) and 454 to 9,498 (top, through the slices) | `make scan-flush` |
| Bench coverage | 90% of lines and branches | 100% and 100% (both levels) | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | `signoff --only mutants` |

## Using it

The project needs these tools on the PATH: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and `rumur` for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench and coverage on both levels, the reference model's tests, the slice through global placement with the floorplan checks, early sign-off of both levels, mutants |
| `make signoff` | both levels from the RTL to GDS, the slice's hand-off views, `signoff run` in full on both levels, and the project's own checks below (outside CI, some hours) |
| `make slice-final`, `make slice-views`, `make top-final` | the flow of each level under `build/flow/` |
| `make physical-checks` | starting utilization, SLVT share, channel widths, reserved M6 tracks and the summed IR drop |
| `make scan-flush`, `make flat-timing` | a shift through every chain of the final netlists, and flat timing of the top with every slice |
| `make fourstate`, `make latency` | the four-state reset simulation and the per-slice latency measurement |
| `make model` | the Murphi models of the directory cache (about 7 minutes) |

Each project check has a `-test` target that runs it on a failing input.
`build/` holds every result and is rebuilt from the committed files.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ege_pkg.sv` holds the sizes |
| `sim/` | the project's SRAM models (overwrite semantics, the macros' own pins) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/`, `tests/` | the Python reference model, its tests and the generated cases |
| `formal/murphi/` | the directory cache's message and pipeline models |
| `constraints/` | SDC of both levels, both modes |
| `flow/`, `mk/` | flow settings and hooks by level and stage |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, bus plan, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
