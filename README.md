# Tubingen-MFMV motion field unit

Tubingen-MFMV is the AV1 motion field store and projection unit of a 4K
streaming-TV SoC's decoder. It saves the motion of each decoded frame in
compressed form and projects the saved motion of up to three earlier frames
onto the current frame, one 64-row superblock row at a time, as section 7.9 of
the AV1 Bitstream and Decoding Process Specification requires. Four identical
hardened slices (`mfmv_slice`) each own a 1,024-pixel column of the frame, with
ten SRAM macros each. The top level (`mfmv_top`) holds the AXI4-Lite registers,
the sequencer, the DMA streams with two write-back buffers, the read crossbar
to the four tile-column pipes and the edge exchange between slices. The target
is the ASAP7 kit at 1.125 GHz.

![Slice after detailed routing, run slice-l10](runs/slice-l10.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the design
review findings in [doc/design_review.rst](doc/design_review.rst). Every run
that decided something is recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. The slice has been taken to a GDS: scan
chains, clock tree with hold repair, global route without overflow, a
detailed route stopped after iteration 3 with 2,765 violations left,
threshold swaps on extracted parasitics, fill, GDS and its routed timing
views (runs slice-l9 and slice-l10). A full `signoff run` of the slice in
both modes ends SIGNOFF OPEN with 20 checks passed (run again on the
rebuilt slice in run top-l9's pass, with the same figures). It leaves open
`clocks` (one port register 46.4 ps from the mean arrival, against 44.4
ps), routing, DRC and LVS (the unfinished route under the south pins),
slack (setup -6.0 ps on 10 endpoints, hold met), slew (375 pins) and IR
drop (0.72% on VSS). The top has been taken to a GDS in run top-l9: with
the edge exchange registers placed between the slices, its global route
ends without overflow, and its detailed route stops after iteration 3 with
11,294 violations, nearly all among the read crossbar's cells under the
slices. It misses setup by 172.9 ps and hold by 32.1 ps after its repair
stage. Its full `signoff run` was stopped by the kernel's out-of-memory
killer during `drc`, when signoff's own process held 40.5 GB of the
machine's 48 GB. Of the checks it finished, 16 passed and routing, slack,
electrical, clocks, constrained, structure and crossings failed (the last
two are mended in the configuration since). `power` and `ir` stop on the
locked limits, which give macro powers for the slices' SRAMs, not macros of
the top's layout. The top's DRC and LVS have no result. A trial route of
the slice with its south pins spread (slice-l11) left 142 violations,
against 2,765. signoff/pending lists each
miss with its figure.

The table gives the specification's targets against what has been measured.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 888.9 ps, 5% OCV, 25 ps uncertainty | slice -6.0 ps on 10 endpoints at sign-off (a clock gate's enable from `src_valid`); top -172.9 ps on 1,228 endpoints at sign-off (-56.6 ps after its tree) | slice-l10, top-l9 |
| Hold | 5 ps uncertainty, fast corner | slice +4.2 ps at sign-off; top -19.4 ps at SS and -18.3 ps at TT at sign-off | slice-l10, top-l9 |
| Register clock | 1,777.8 ps | in the top's timing above | top-l1 |
| Port budgets | pipe 355 ps, DMA 445 ps, AXI4-Lite 800 ps | in the SDC; `signoff run --early` passes `sdc` at the slice and `sdc`, `constrained`, `exceptions` at the top | CI |
| Maximum transition | 100 ps on every net | slice 375 pins over at SS, worst 193.2 ps; top 5,770 pins, worst 1.572 ns on a tie cell's net; at sign-off | slice-l10, top-l9 |
| Slice utilization | 56% | 60.3% in the final database (65.9% in placeable rows), checks/physical_targets.tcl | slice-l10 |
| Top channels | at most 10 um | 9.40 to 9.72 um, checks/physical_targets.tcl on the final database | top-l9 |
| SLVT share | at most 28% of cells | slice 19.8%, top 27.0% (final) | slice-l10, top-l9 |
| Hold buffers | under 10% of cell area | slice 6.01% (6,801 cells), top 1.57% (1,867 cells), checks/physical_targets.tcl on the final databases | slice-l10, top-l9 |
| Static IR drop | 2.5% a rail | slice 0.72% (VSS) against its own bar of 0.5%, VDD within it; top not measured | slice-l10 |
| Routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6, 2,765 violations left (142 in trial slice-l11); top on M2 to M7, 11,294 left | slice-l9, slice-l11, top-l9 |
| Throughput | `sbrow_cycles` x LANES / 2 at most 1,600 | 1,444 (2,887 cycles at one lane) | bench |
| Idle read latency | at most 8 cycles | 8 | bench |
| Slice size | about 26,000 cells, ceiling 52,000 | 49,643 after synthesis, 61,544 in the final database (over the ceiling) | slice-l10 |
| Top size | about 15,000 cells, ceiling 30,000 | 38,069 after synthesis (over the ceiling; signoff's size check allows 45,000) | top-p3 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | bench |
| Coverage | 90% of lines and branches | 98.8% and 95.5% | bench |
| Scan | full scan, chains of at most 600 | slice 16 chains, longest 515; top 12 own chains, longest 581, plus the slices' 64; all 76 shift in checks/scan_shift.sh on the final netlists (1,225 cycles) | slice-l10, top-l9 |
| Four-state reset | no control output unknown after reset | 32 control outputs known, checks/four_state.sh | own checks |

`LANES` is 1: the first synthesis gave 67,420 cells at two lanes against the
plan's 26,000 a slice, and one lane comes nearest while still meeting the
throughput goal, which is scaled to two lanes.

## RTL freeze

The RTL is frozen at commit 451912a (no RTL file has changed since). After
freeze an RTL change needs a reason from a report, a review or a failing
test. Coverage is part of CI from freeze on. The outlines are:

| Level | Die width | Die height | Die area | Utilization |
|---|---|---|---|---|
| `mfmv_slice` | 120.312 um | 168.210 um | 20,237.7 um2 | 59.1% after the clock tree |
| `mfmv_top` | 530.388 um | 247.590 um | 131,318.8 um2 | 18.7% of the core outside the slices in the final database (run top-l9) |

The top's south strip was raised from 56 to 70 um after freeze, since the
global route of run top-l6 overflowed on the horizontal layers.

Open items:

- The slice's detailed route stops with 2,765 violations, 2,306 of them in
  the bottom 10 um under the south pins, where they stand at their minimum
  pitch; this gives the routing, DRC and LVS misses. The pins are now
  0.135 um apart with a sparse band of rows under them, which left 142
  violations in a trial route (slice-l11); neither level has been built on
  them yet.
- The repair after routing only swaps thresholds, since an incremental
  reroute of buffered nets has not yet routed clean (9,176 router
  violations after its first iteration, `make slice-eco-route`). The slice misses setup by 6.0 ps and
  slew on 375 pins at sign-off, and one port register is 2 ps over the
  port skew limit.
- The slice's static drop on VSS is 0.72% against 0.5%, worst at an SRAM
  clock buffer.
- The tree moves clock gates toward the root, about 100 um from the enable
  logic of the decompressor's half buffers, whose enables come from input
  ports. The slices' views then give `src_valid` and `src_half` setup times
  of 381 to 414 ps, which the top missed by up to 75.9 ps after its tree.
- The top's detailed route stops with 11,294 violations in the upper band
  of the strip, where the read crossbar's cells stand closest together
  (run top-l9). Its repair after routing swaps thresholds only, and it
  misses setup by 172.9 ps (the crossbar's nets into the slices' south
  pins and the pipe responses) and hold by 19.4 ps.
- A tie cell drives the 87 tied exchange inputs at the die's west and east
  edges (1.572 ns of slew), since the flow does not split tie fanout.
- The cell counts are over the plan's ceilings at both levels; the scan
  enable's buffering alone added 2,289 cells to the slice.
- The idle read latency is exactly the bound of 8 cycles, with none in
  reserve.
- A source segment holding records outside the frame would be projected (the
  AV1 process would not visit them); the unit relies on segments that it
  saved itself.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and
Python 3. The build folder is `build/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the slice through global placement with the floorplan check,
and `signoff run --early` on the placed slice and on the synthesised top. It
took 32 minutes in the last CI run, against the aim of 20 minutes; most of
it is the slice's timing-driven global placement, which CI now runs on 8
threads (`CI_CORES`) instead of the layout's pinned 4.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make slice-place`, `make slice-dpl` | slice through global or detailed placement |
| `make slice-abstract` | slice LEF and Liberty views (slow, typical, fast) for the top |
| `make top-dpl` | top through detailed placement |
| `make slice-stitch` ... `make slice-final`, `make slice-views` | slice scan chains, clock tree, routing, repair on extracted parasitics (`slice-eco`), GDS and its routed views |
| `make slice-eco-route` | trial repair of the routed slice with buffers and an incremental reroute (not in the main chain) |
| `make top-stitch` ... `make top-final` | the same for the top |
| `make signoff` | both levels to GDS, `signoff run` at each level, then `make checks` |
| `make checks` | the own checks: four-state reset, scan shift, the scan inputs' cone, physical targets, IR sum, flat timing |
| `make slice-image`, `make top-image` | layout pictures |

A stage is rebuilt only when the content of its inputs or its command changes.
The thread count is pinned per level in the Makefile (4 for the slice, 8 for
the top, 12 for detailed routing) and is part of each stage's command,
because placement and routing results differ with it.
