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

![Slice after detailed routing, run slice-l11](runs/slice-l11.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the design
review findings in [doc/design_review.rst](doc/design_review.rst). Every run
that decided something is recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Both levels have been taken to a GDS and
through a full `signoff run` in both modes (runs slice-l14 and top-l10).

The slice (slice-l14) has its south pins 0.135 um apart with a sparse band
of rows under them, one tie cell a load, no buffers or inverters on
constant nets, its SRAM clock buffers centred on a ground strap, and a
detailed route run to iteration 20, which leaves 4 violations (M4 spacing
beside SRAM pins). It meets setup (+3.6 ps) and hold (+4.0 ps) at
sign-off, and its static drop now passes (0.294% on VSS, 0.286% on VDD).
Its `signoff run` passed 24 checks, `drc`, `lvs`, `slack`, `clocks` and
`power` among them; open are routing (the 4 violations) and slew on 45
pins at SS (386 in slice-l12). The run ended SIGNOFF FAIL on `ir` only
because the pending row for the drop no longer had a miss to cover; the
row has been removed since, and `ir` has not been run again.

The top (top-l10) is placed at a density of 0.50 with a free site beside
each cell. Its global route ends without overflow and its detailed route
leaves 801 violations (11,294 in top-l9), all among the read crossbar's
cells in the strip's upper band. Its `signoff run`, alone on the machine,
finished every check this time and ends SIGNOFF OPEN with 19 checks
passed. Open are slack (setup -142.5 ps into the slices, -247.9 ps at a
pipe output whose net crosses its slice on M7; hold -34.8 ps at FF from
the register block into the sequencer), electrical (5,167 slew misses,
worst the unbuffered `test_mode` net), clocks (one `axil_clk` leaf with a
register 130 um from the rest, 145.6 ps), constrained (a scan path from
`clk` into `axil_clk`), routing, DRC (12 rules, M6 and M7 width among
them) and LVS (131 shorts), all from the unfinished route; power and ir,
which stop on the locked limits' `[power]` entry (it gives macro powers
for the slices' SRAMs, which are not macros of the top's layout); and
levels, since the slice is open. signoff/pending lists each miss with its
figure.

The wide M6 and M7 shapes came from the power grid's via stacks under the
1.6 um M8 and M9 straps (landings 1.5 um across); the grid now limits those
stacks to two cuts, which leaves landings of 0.13 and 0.37 um. Six later
top runs on slice-l12 (top-l11a to top-l15) were stopped before detailed
routing: cutting the channels' rows and estimating wires on the upper
layers made timing worse on the global route, a placement density of 0.40
overflowed the global route, and on slice-l12's views every top run missed
setup after its tree by 154.8 to 193.3 ps at the slices' `src_half` and
`src_valid` inputs (40.9 ps in top-l10) (runs/layout-eighth-pass.rst).
Those misses came from the slice's views, which kept the clock gates'
pre-tree latency (-150 ps on `CLK`, 0 on `GCLK`) as ideal values and gave
`src_half` and `src_valid` setup times about 290 ps too long, and the
source table's inputs hold times about 260 ps too short. The views are now
written without those latencies; on them top-l16 missed setup after its
tree by 40.7 ps at pipe inputs, but its global route did not end
(runs/layout-ninth-pass.rst). The top-l10 sign-off figures at the slices'
inputs were judged on the wrong views. The top's figures are still those
of top-l10.

The table gives the specification's targets against what has been measured.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 888.9 ps, 5% OCV, 25 ps uncertainty | slice +3.6 ps at sign-off; top -142.5 ps on 658 endpoints into the slices and -247.9 ps at a pipe output at sign-off (-40.9 ps after its tree) | slice-l14, top-l10 |
| Hold | 5 ps uncertainty, fast corner | slice +4.0 ps at sign-off; top -34.8 ps at FF, -23.2 ps at TT, -9.2 ps at SS at sign-off (register block into the sequencer) | slice-l14, top-l10 |
| Register clock | 1,777.8 ps | in the top's timing above | top-l1 |
| Port budgets | pipe 355 ps, DMA 445 ps, AXI4-Lite 800 ps | in the SDC; `signoff run --early` passes `sdc` at the slice and `sdc`, `constrained`, `exceptions` at the top | CI |
| Maximum transition | 100 ps on every net | slice 45 pins over at SS, worst 157.3 ps on a net with a constant value; top 5,167 pins, worst 1.246 ns on the `test_mode` net; at sign-off | slice-l14, top-l10 |
| Slice utilization | 56% | 59.7% in the final database, checks/physical_targets.tcl | slice-l14 |
| Top channels | at most 10 um | 9.40 to 9.72 um, checks/physical_targets.tcl on the final database | top-l10 |
| SLVT share | at most 28% of cells | slice 20.1%, top 27.0% (final) | slice-l14, top-l10 |
| Hold buffers | under 10% of cell area | slice 5.01% (5,603 cells), top 4.90% (6,069 cells), checks/physical_targets.tcl on the final databases | slice-l14, top-l10 |
| Static IR drop | 2.5% a rail | slice 0.294% (VSS) and 0.286% (VDD), within its own bar of 0.5%; top not measured (its ir check stops on the locked `[power]` entry) | slice-l14, top-l10 |
| Routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6, 4 violations left; top on M2 to M7, 801 left | slice-l14, top-l10 |
| Throughput | `sbrow_cycles` x LANES / 2 at most 1,600 | 1,444 (2,887 cycles at one lane) | bench |
| Idle read latency | at most 8 cycles | 8 | bench |
| Slice size | about 26,000 cells, ceiling 52,000 | 49,643 after synthesis, 60,159 in the final database (over the ceiling) | slice-l14 |
| Top size | about 15,000 cells, ceiling 30,000 | 38,069 after synthesis (over the ceiling; signoff's size check allows 45,000) | top-p3 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | bench |
| Coverage | 90% of lines and branches | 98.8% and 95.5% | bench |
| Scan | full scan, chains of at most 600 | slice 16 chains, longest 515; top 12 own chains, longest 581, plus the slices' 64; all 76 shift in checks/scan_shift.sh on the final netlists (1,225 cycles; the slice's 16 again on slice-l14, 1,093 cycles) | slice-l14, top-l10 |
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
| `mfmv_top` | 530.388 um | 247.590 um | 131,318.8 um2 | 19.4% of the core outside the slices in the final database (run top-l10) |

The top's south strip was raised from 56 to 70 um after freeze, since the
global route of run top-l6 overflowed on the horizontal layers.

Open items:

- The slice's detailed route leaves 4 M4 spacing violations beside the
  upper pins of four SRAMs, which the router's later iterations did not
  move (runs slice-l11 to slice-l14).
- The repair after routing only swaps thresholds. A trial repair with
  buffers and an incremental reroute (`make slice-eco-route`) left 130
  router violations on slice-l11 (9,176 on slice-l10) and stopped on a
  pin without an access point. The slice has slew over 100 ps on 45 pins
  at sign-off (slice-l14; 386 in slice-l12, most of them on buffer trees
  behind tie cells, which the flow now removes). Most of the rest are on nets
  with a constant value behind logic gates in the resolver, which no
  repair touches; a wider removal of cells with constant outputs left SRAM
  write-data inputs on tie cells that the placement stage's setup check
  reports as unconstrained, and was not taken in.
- The top's global route no longer completes: on top-l16 the incremental
  route after the repair's 2,568 buffers ran 1 h 50 min on one thread and
  was stopped; on top-l17 (slice-l13's views) the first route left an
  overflow of 502. Not traced.
- The top's detailed route leaves 801 violations in the upper band of the
  strip among the read crossbar's cells (run top-l10), which give its
  routing, DRC and LVS misses; the grid's fix for the M6 and M7 width
  markers has not been through a top GDS yet. Its repair after routing swaps thresholds
  only; it misses setup by 142.5 ps into the slices and by 247.9 ps at a
  pipe output whose net crosses its slice on M7, and hold by 34.8 ps at
  FF from the register block into the sequencer.
- One leaf of the `axil_clk` tree drives a register 130 um from the rest
  (145.6 ps of clock slew at TT), and the `test_mode` input into the
  slices is not buffered (1.246 ns of slew), since the flow's port
  buffering skips inputs under case analysis. The flow now moves such
  registers to a nearer leaf and frees such inputs for its repair; both
  ran through the top's tree stage in runs top-l12 to top-l14 (39
  registers moved), not yet through routing.
- Repair buffers that the top's repair places over a slice are legalised
  into the channels or the north band, and a pipe path then crosses its
  slice more than once (top-l10, top-l11a); the global route gives nets
  from the strip to the north band far more delay than the placement
  estimate (top-l11b). Neither was traced to its cause.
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
and `signoff run --early` on the placed slice and on the synthesised top. Most of a
CI run is the slice's timing-driven global placement, which CI runs on 8
threads (`CI_CORES`) instead of the layout's pinned 4; a run on 4 threads
took 32 minutes. A CI run had stopped after 16 minutes in the top's
synthesis, where ORFS's Yosys ran twice at once under the parallel make;
synthesis now runs without the job server, and the next CI run passed in
19 minutes (1,137 s), within the aim of 20 minutes.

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
