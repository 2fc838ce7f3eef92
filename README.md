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

<img src="runs/img/top_route10.png" width="720" alt="routed ege_top, run top_r10">

The pictures are the routed slice of run `slice_r5` (90.72 x 181.44 um): the
directory banks in the north corners, the staging halves in the south corners,
and the lanes across the middle on M6; and the routed top of run `top_r10`
(881.712 x 182.25 um), whose crossings run over the slices on M6 between the
repeaters in the channels.

**Status: not signed off.** The RTL was frozen at commit `450c89d`. One
change at the top level has been made since, in commit `1d1672e`. The top's
stations and table registers load through enables instead of clock gates,
because the gated registers came up to 118 ps late in the clock tree and
spread the top's port registers 79.0 ps (44.4 ps allowed). The head's table
fields also got a register of their own, because the table read into the
resolve stage missed setup by 24.8 ps at SS. No port's cycle timing changed,
and the slice's RTL is as frozen. The top's runs below, `top_r10` and its ECO
among them, were built from the frozen RTL, before this change. The slice is
signed off: its whole sign-off
run on `slice_r5` ends in SIGNOFF PASS (27 groups), with +4.6 ps of setup,
+3.7 ps of hold, 0.82% of drop and 31.9 ps of clock slew at typical. Both
levels have GDS from the flow at one commit: the top of record, `top_r10`, is
routed with 161 detailed-route violations left and merged with `slice_r5`.
Its whole sign-off run (`signoff run signoff/ege_top.toml --record`, commit
`cf32abc`) passes 20 groups, the function groups among them, and IR drop on
both rails for the first time (1.63% and 1.91% against the top's 2.0%). Its
verdict is SIGNOFF FAIL only because the pending row for IR had not yet been
removed; eight groups stay open: equiv, rtl, routing, drc, lvs, slack, clocks
and electrical. Every failure stands in `signoff/pending` with its figure.
The open items are these:

- Top routing: `top_r10` leaves 161 violations after six passes (84 shorts
  in the sign-off's trace, 71 in LVS). The router's next pass, a guide-tiles
  pass, took all 48 GB of the machine twice on `top_r9b` and was killed, so
  the flow stops before it (`runs/top_route.rst`). Sign-off's drc finds five
  rule items among them, including 26 M7 bend markers that the denser grid
  brought: at the slices' lowest supply strap a V6 via's M7 enclosure
  reaches 11 nm past the end of an M7 strap.
- Top timing: -111.2 ps of setup at SS (AXI read data into the west
  stations), -19.7 ps of hold at FF on 78 endpoints and 84 slew pins. The ECO
  stage (`make top-eco`, `flow/scripts/top_eco.tcl`) repairs them on the
  routed top and routes it again. On `top_r10` its result (`top_r10e`) had a
  partial sign-off run: setup -24.8 ps at SS on 25 endpoints, every hold item
  passing, 28 slew pins, but 384 route markers and 84 LVS shorts against
  305 and 71. drc and the other groups were not run on it, so it is not the
  top of record and `make signoff` leaves the ECO out for now.
- Clocks: port registers spread 79.0 ps around the mean arrival (44.4 ps
  allowed), and 11 clock pins reach 64.9 ps of slew at typical. The
  registers behind clock gates come 30 to 118 ps after the ungated ones of
  their area, so the east block's port registers alone spread 135 ps. Moving
  the gates ahead costs their enable paths the same lead (-180 ps in a trial
  tree); shallower gated trees are the way out and are not built.
- The top stitches its own scan flops between the slices, which the RTL does
  not describe, so the RTL and equivalence checks see 22 slice `scan_in` pins
  rewired.
- One mutant survives (a changed reset value of a slice's initial-credit
  delay), because the specification gives no port-visible cycle for it.

## Targets and results

Each figure names the run that made it and the commit it ran at. The runs are
recorded in `runs/`. The project checks on `top_r10` (physical checks, scan
flush, flat timing) ran at commit `74d9288`, the others at `a1a2636`, and the
bench, coverage and mutant figures are those of CI.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 888 ps at SS, 0.63 V, 100 C, 27 ps uncertainty | +4.6 ps setup at SS (output path; +33.3 ps inside), +3.7 ps hold at FF, both modes met | `slice_r5`, sign-off at `bda52c6` |
| Core clock, top | 888 ps | -111.2 ps setup at SS, -19.7 ps hold at FF, routed with 161 violations left (`top_r9b`: -98.7 and -24.0 ps) | `top_r10`, whole sign-off at `cf32abc` |
| Registers across a slice boundary | within 30 ps | port registers up to 79.0 ps from the mean arrival at SS (44.4 ps allowed); slice registers 712 to 842 ps against the top's registers beside them 755 to 995 ps at SS (flow's extraction) | `top_r10` whole sign-off and route report; the arrivals by branch are `top_r9b`'s (`runs/top_route.rst`) |
| Ring clock | 5 ns, asynchronous | met in the slice | `slice_r5` |
| Throughput | at least 2,000 rows per 1,000 cycles | 2,000 | bench `+test=workload` |
| Slice cells | about 24,000 (estimate) | 42,143 placed after routing (36,801 at synthesis) | `slice_r5` |
| Top cells | about 16,000 (estimate) | 38,815 at synthesis, 58,625 placed after routing with the repeaters and hold cells | `top_r10` sign-off |
| Slice outline | 1:2, 46% starting utilization | 90.72 x 181.44 um, 46.3% | `make check-util` (`slice_r5`) |
| SLVT share | at most 35% of cells | 17.4% (slice), 25.8% (top), 18.6% overall | `make check-slvt` (`slice_r5`, `top_r10`) |
| Channel width | at most 12 um | 11.664 um | `make check-channels` (`top_r10`) |
| Latency per slice | at most 4 cycles each way, equal sums | R 1 or 2, tile 2 or 1, sum 3 for every slice | `make latency` |
| Reserved M6 tracks | empty in the routed slice, supplies included | 0 of 8,890 M6 shapes too close | `make check-reserved` (`slice_r5`) |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.82% VDD and 0.80% VSS; top 1.63% VDD and 1.91% VSS; sums 2.45% and 2.71% (met) | `slice_r5` sign-off, `top_r10` whole sign-off, `make check-ir-sum` |
| Flat timing, both modes | met with extracted parasitics | -107.0 ps setup at SS, -27.0 ps (SS) and -22.6 ps (FF) hold; across the slice boundaries -52.6 ps setup and -22.6 ps hold | `make flat-timing` on `top_r10` with `slice_r5` |
| Scan | every chain flushes | 8 chains of 47 to 1,014 flops (slice) and 454 to 9,450 (top, through the slices) | `make scan-flush` (`slice_r5`, `top_r10`) |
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
| `make ci` | the test command: lock, bench and coverage on both levels, the reference model's tests, the slice through global placement with the floorplan checks, early sign-off of both levels, mutants; steps that do not wait on each other run side by side (about 12 minutes on 15 idle cores) |
| `make signoff` | both levels from the RTL to GDS, the hand-off views of both levels and their read-back, `signoff run` in full on both levels, and the project's own checks below (outside CI, some hours) |
| `make slice-final`, `make slice-views`, `make top-final` | the flow of each level under `build/flow/` |
| `make views`, `make views-check` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) in `build/views/`, and their read-back in OpenROAD and KLayout |
| `make top-eco` | the ECO on the routed top (repair, then the whole top routed again) in `build/flow/ege_top_eco/`, whose final views then replace the top's; not yet part of `make signoff` |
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
