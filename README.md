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

![Top after its repair, reroute and named edits, run top-l29](runs/top-l29.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the design
review findings in [doc/design_review.rst](doc/design_review.rst). Every run
that decided something is recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. The RTL changed after freeze to mend four
faults of the save path and the context writes, and again to mend two faults
of that change (see RTL freeze). Both levels are laid out from synthesis on
the current RTL (runs/band-time-scan-hold.rst, runs/top-l27-signoff.rst,
runs/top-l28.rst, runs/top-l29.rst).

The slice (slice-l19) is signed off: its `signoff run` ends SIGNOFF PASS with
28 checks passed, setup +22.6 ps, hold +4.4 ps, no slew over 100 ps, static
drop 0.28% on VDD and 0.30% on VSS, 55.96 mW. Its grid has an M5 strap pair
at every row end that lies more than half a pitch from the last pair.

The top (top-l29, on slice-l19's views) is routed with no violation. Its
repair after routing mends setup and hold on the routed parasitics and then
routes every signal net again from its guides; the repair had stopped on a
resizer error (RSZ-0074) because the incremental global route's start on a
routed database holds no route until the stored guides are read back. A
short list of named edits then follows on the routed database
(flow/mfmv_top/eco_edits.tcl, `make top-edit`), each with the figures that
called for it: three sequencer registers that enable the slices'
half-buffer clock gates are clocked one level up the top's tree, which
brings the boundary clock skew within top-l24b's, and three delay cells
mend hold (one path that flat timing found short, two scan paths that the
earlier clock shortened). Only the changed nets are routed again.
Its `signoff run` ends SIGNOFF OPEN: 28 checks pass, among them routing,
LVS, DRC, structure, `record`, power (252.62 mW with the four slices) and
static drop (1.43% on VDD and 1.42% on VSS; 1.71% and 1.72% with the
slice's own drop added), and two are open, each under its pending row.
Setup misses by 9.1 ps at SS on 3 endpoints (the input `pipe1_srr_ready`
into pipe 1's scan response buffer and two window data bits into slice 0);
hold is met at every corner (+4.8 ps at worst); 834 pins are over the slew limit
at SS and 580 at TT. signoff/pending lists each miss with its figure and
run.

On the RTL before the change (commit f7b8a85, which `make` rebuilds; no ECO
script or patch outside the main flow was used), the slice signed off
SIGNOFF PASS (slice-l17) and the top SIGNOFF FAIL with 20 checks passed
(top-l24b, runs/layout-thirteenth-pass.rst).

The B0 hold and slew ECO (hold uncertainty 10 ps at the fast corner, a
maximum transition of 75 ps on every net) follows A0's sign-off and has not
been started: no constraint, limit or script of the project sets its
targets yet, and the table below lists them without a figure.

The table gives the specification's targets against what has been measured. Every figure is of the current RTL unless its run is named otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 888.9 ps, 5% OCV, 25 ps uncertainty | slice +22.6 ps at sign-off; top -9.1 ps at sign-off on 3 endpoints (-28.3 ps after its tree, -87.0 ps at global route, -57.5 ps on the rerouted database after its repair and its edits), -39.2 ps in flat timing | slice-l19, top-l29 |
| Hold | 5 ps uncertainty, fast corner | slice +4.4 ps at sign-off; top +4.8 ps at sign-off, met at every corner; flat timing +7.8 ps at SS, +7.2 ps at TT, +1.7 ps at FF | slice-l19, top-l29 |
| Register clock | 1,777.8 ps | in the top's timing above | top-l29 |
| Port budgets | pipe 355 ps, DMA 445 ps, AXI4-Lite 800 ps | in the SDC; `signoff run --early` passes `sdc` at the slice and `sdc`, `constrained`, `exceptions` at the top | CI |
| Maximum transition | 100 ps on every net | slice none over; top 834 pins over at SS, 580 at TT, 527 at FF, at sign-off | slice-l19, top-l29 |
| Slice utilization | 56% | 60.4% in the final database, checks/physical_targets.tcl | slice-l19 |
| Top channels | at most 10 um | 9.40 to 9.72 um, checks/physical_targets.tcl on the final database | top-l29 |
| SLVT share | at most 28% of cells | slice 21.4%, top 19.3% (final) | slice-l19, top-l29 |
| Hold buffers | under 10% of cell area | slice 4.89% (5,549 cells); top 7.04% (6,064 cells; the three delay cells of the named edits are not among them); checks/physical_targets.tcl on the final databases | slice-l19, top-l29 |
| Static IR drop | 2.5% a rail | slice 0.28% (VDD) and 0.30% (VSS), under its own bar of 0.5%; top 1.43% and 1.42%; both added 1.71% and 1.72% (checks/ir_drop_sum.py) | slice-l19, top-l29 |
| Routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6 and top on M2 to M7, both without violations; routing, LVS and DRC pass at sign-off at both levels | slice-l19, top-l29 |
| Throughput | `sbrow_cycles` x LANES / 2 at most 1,600 | 1,573 (up to 3,146 cycles at one lane on every band of a three-band frame, 2:1 data, every record projected, over the motions and group orders of specification 9.1; the bench's `band_time` test gives 3,108 to 3,118); 1,444 (2,887 cycles, the longest band) on the bench's workload case, in which about 8% of the groups carry no motion and are skipped | bench |
| Idle read latency | at most 8 cycles | 8 | bench |
| Slice size | about 26,000 cells, ceiling 52,000 | 50,894 after synthesis, 61,222 in the final database (over the ceiling) | slice-l19 |
| Top size | about 15,000 cells, ceiling 30,000 | 37,923 after synthesis (over the ceiling; signoff's size check allows 45,000), 63,608 placed | top-l29 |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30, 19 of 20; slice 26 of 30, 19 of 20 | bench (runs/band-time-scan-hold.rst) |
| Coverage | 90% of lines and branches | top 99.0% and 97.0%; slice 99.8% and 99.7% | bench |
| Scan | full scan, chains of at most 600 | slice 16 chains, longest 526; top 12 own chains plus the slices' 64, longest 591; all shift in checks/scan_shift.sh on the final netlists (1,115 and 1,245 cycles) | slice-l19, top-l29 |
| Four-state reset | no control output unknown after reset | 32 control outputs known, checks/four_state.sh | own checks |
| B0 hold | 10 ps uncertainty, fast corner | not measured: the B0 ECO has not been started | none |
| B0 maximum transition | 75 ps on every net | not measured: the B0 ECO has not been started | none |
| B0 change | setup met, at most 4% of instances added or resized and 2% moved per level, equivalent to A0 | not measured: the B0 ECO has not been started | none |

`LANES` is 1: the first synthesis gave 67,420 cells at two lanes against the
plan's 26,000 a slice, and one lane is the only value measured that meets the
throughput goal scaled to two lanes (the functional specification, section
9.1, gives the band time for each value).

## RTL freeze

The RTL was frozen at commit 451912a. After freeze an RTL change needs a
reason from a report, a review or a failing test. Coverage is part of CI from
freeze on. The outlines are:

| Level | Die width | Die height | Die area | Utilization |
|---|---|---|---|---|
| `mfmv_slice` | 120.312 um | 168.210 um | 20,237.7 um2 | 59.1% after the clock tree |
| `mfmv_top` | 530.388 um | 247.590 um | 131,318.8 um2 | 19.4% of the core outside the slices in the final database (run top-l10) |

The top's south strip was raised from 56 to 70 um after freeze, since the
global route of run top-l6 overflowed on the horizontal layers.

One RTL change was made after freeze. The projection lanes' rank carries two
origin bits that are constant for a lane's own vectors, and the resolver now
takes only the upper five bits and adds the constant itself, so that synthesis
folds it into the 128 rank compares. The reason is slice-l14's sign-off slew
report: the remaining misses at SS (45 pins, worst 157.3 ps at an input of
the resolver) lay on logic behind those constant bits, which no repair
touches. The slice's configuration now fixes the frozen outline, since the
smaller netlist would otherwise have sized a smaller one.

The second change after freeze mends four faults that directed bench tests
showed (runs/save-path-mends.rst): a band whose save end arrived while an
earlier band's flush was pending was never saved and the frame never ended; a
group whose halves a pipe sent apart lost its first half; such halves could
overrun a segment into its neighbours and the length table; and a context
write could reach the memory more than 16 cycles after it was accepted, so a
later scan read returned the old entry. Lone halves are now coded as two-word
half groups, the group index joins a group's two halves, segments are bounded
to 512 words, each save end closes exactly its own band, and a scan read waits
in the crossbar behind an earlier context write of its column. The layout and
sign-off figures of slice-l17 and top-l24b were made on the RTL before it, at
commit f7b8a85.

The third change after freeze mends two faults of the second, which directed
bench tests showed (runs/band-time-scan-hold.rst). The decompressor took a
queued index entry's window half from bit 20 instead of bit 33, so every
second band of a frame took about 3,617 cycles at one lane instead of about
3,118, and the crossbar held a scan read for context writes of its column
accepted after it too, so that a stream of writes could hold it without
bound. Both levels are laid out again from synthesis for the second and
third changes together.

Open items:

- The slice's hold margin at sign-off is 4.4 ps (slice-l19).
- The slice's control mutant that sticks bit 33 of the second index queue
  entry in half 0's busy term survives. It is judged to change no output,
  since only the oldest source may finish, but no proof of equivalence has
  run (runs/band-time-scan-hold.rst).
- A scan read waits in the crossbar while a context write of its column,
  accepted up to its own cycle, is on its way to the slice: at most five
  writes, 10 cycles in the bench's `scan_hold` test against its bound of
  18. The bound rests on the slice taking a context write every second
  cycle with no other scan read at that slice; a saved-record write that the
  compressor holds can delay a context write without a bound.

- Setup at the top misses by 9.1 ps on 3 paths (top-l29 at sign-off,
  -39.2 ps on 144 in flat timing): the input `pipe1_srr_ready` into pipe 1's
  scan response buffer, whose capture registers' clock arrives about 105 ps
  before the reference register from which its port budget counts, and two
  window data bits into slice 0.
  The window data crosses the strip to each slice in one cycle, on nets that
  span up to 240 um between buffers. A register stage on the way to the
  western slices would be an RTL change after freeze.
- The top's repair after routing has no slew repair: ahead of the setup
  repair it added 1,820 buffers on top-l27's route, and the incremental
  global route of the changed nets was still maze routing after 22 minutes
  (runs/top-l28.rst). The top has 834 slew misses at SS and 580 at TT
  (top-l29; 879 at SS on top-l24b, where 395 were at the far ends of pipe
  wires, whose 168 um of M7 over a slice reach up to 47 fF when the router
  lays them on adjacent tracks). A spacing rule made the detailed router
  five times slower and was dropped. Most of the rest lie on the strip's
  nets, where the extracted route reads about four times the misses of the
  global route's estimate.
- The repair trial without the setup repair's buffering, `make
  top-patch-trial`, stays in the Makefile outside the main flow and CI; it
  ran at commit 4bf7db5 (runs/top-l27-signoff.rst).
- Flat timing across the levels (checks/flat_timing.tcl, on top-l29 with
  slice-l19) misses setup by 39.2 ps on 144 endpoints at SS, the worst from
  the DMA read router's window register into slice 1; hold is met at every
  corner (+7.8 ps at SS, +1.7 ps at FF). The boundary registers' clock
  arrivals differ by up to 250.9 ps at SS, between the sequencer's
  `src_valid[2]` and a half-buffer clock gate in slice 2 (top-l24b: 256.6
  ps), after the named edits moved that register and two others one level
  up the top's tree.
- The stage of named edits routes only the changed nets, but the detailed
  router's first two iterations still sweep the whole die: the stage took
  55 minutes for 9 nets (runs/top-l29.rst). Its global-route start (eight
  lines) and its router call repeat flow/eco_route.tcl, which the top's
  repair stage reads; a shared file would have re-run that stage (1.6
  hours) for no change.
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
took 32 minutes. ORFS's synthesis runs without the job server, since its
Yosys had run twice at once under the parallel make. A CI run on a fresh
checkout with an empty HOME passed in 37.2 minutes on commit 5bb62ec, at low
priority beside the top's sign-off run and the own checks, against the aim of
20 minutes; on commit 8e165f2, beside lighter runs, it took 19.9 minutes
(1,192 s).

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make slice-place`, `make slice-dpl` | slice through global or detailed placement |
| `make slice-abstract` | slice LEF and Liberty views (slow, typical, fast) for the top |
| `make top-dpl` | top through detailed placement |
| `make slice-stitch` ... `make slice-final`, `make slice-views` | slice scan chains, clock tree, routing, repair with new cells and an incremental reroute (`slice-patch`, the level's `ECO_ROUTE_REPAIRS`: port buffers at the slice, setup and hold at the top), threshold swaps on extracted parasitics (`slice-eco`), GDS and its routed views |
| `make slice-eco-route` | trial repair of the whole routed slice with buffers and an incremental reroute (not in the main chain) |
| `make top-stitch` ... `make top-final` | the same for the top, with `top-edit` between its repair and its threshold swaps: the named edits of flow/mfmv_top/eco_edits.tcl on the routed database, only the changed nets routed again |
| `make top-patch-trial` | trial of the top's setup and hold repair on the routed database without the setup repair's buffering moves (not in the main chain; its reroute needs about 24 GB) |
| `make signoff` | both levels to GDS, `signoff run` at each level, then `make checks` |
| `make checks` | the own checks: four-state reset, scan shift, the scan inputs' cone, physical targets, IR sum, flat timing |
| `make slice-image`, `make top-image` | layout pictures |

A stage is rebuilt only when the content of its inputs or its command changes.
The thread count is pinned per level in the Makefile (4 for the slice, 8 for
the top, 12 for detailed routing) and is part of each stage's command,
because placement and routing results differ with it.
