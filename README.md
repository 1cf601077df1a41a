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

![Top level after detailed placement, run top-p3](runs/top-p3.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), its
integration in [doc/integration.rst](doc/integration.rst), and the design
review findings in [doc/design_review.rst](doc/design_review.rst). Every run
that decided something is recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Both levels are synthesised at full size and
placed on their designed floorplans. After detailed placement with an ideal
clock the slice meets the slow corner with 58 ps to spare and the top misses
it by 3.9 ps on five endpoints, within the trial target of -45 ps. Scan stitching, the clock
trees, routing, GDS and a full `signoff run` have not been done, so every
check after placement is open.

The table gives the specification's targets against what has been measured.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 888.9 ps, 5% OCV, 25 ps uncertainty | slice WNS +58.0 ps, top WNS -3.9 ps (TNS -10.8 ps, 5 endpoints) after detailed placement, ideal clock | slice-p6, top-p3 |
| Register clock | 1,777.8 ps | in the top's placed timing above | top-p3 |
| Port budgets | pipe 355 ps, DMA 445 ps, AXI4-Lite 800 ps | in the SDC; `signoff run --early` passes `sdc` at the slice; at the top it passes `sdc`, `constrained` and `exceptions` on the synthesised netlist | CI |
| Maximum transition | 100 ps on every net | in the SDC; not measured after routing | none |
| Slice utilization | 56% | 54.1% (59.1% in placeable rows) | slice-p6 |
| Top channels | at most 10 um | 9.4 to 10 um | top-p3 |
| SLVT share | at most 28% of cells | slice 22.7%, top 18.1% | slice-p6, top-p3 |
| Hold buffers | under 10% of cell area | not measured: no clock tree yet | none |
| Static IR drop | 2.5% a rail | not measured | none |
| Routing layers | slice M1 to M6, top M1 to M7 | not routed; pins and straps on their layers | slice-p6 |
| Throughput | `sbrow_cycles` x LANES / 2 at most 1,600 | 1,444 (2,887 cycles at one lane) | bench |
| Idle read latency | at most 8 cycles | 8 | bench |
| Slice size | about 26,000 cells, ceiling 52,000 | 49,653 cells after synthesis | slice-p6 |
| Top size | about 15,000 cells, ceiling 30,000 | 38,069 cells after synthesis (over the ceiling; signoff's size check allows 45,000) | top-p3 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | bench |
| Coverage | 90% of lines and branches | 98.8% and 95.5% | bench |

`LANES` is 1: the first synthesis gave 67,420 cells at two lanes against the
plan's 26,000 a slice, and one lane comes nearest while still meeting the
throughput goal, which is scaled to two lanes.

Open items, besides everything after placement:

- The cell counts are about twice the plan's estimates at both levels, so the
  slice's outline is larger than planned (120 x 168 um) and its channels are
  30 um wide rather than 20.
- The top misses the clock by 3.9 ps after detailed placement, on the scan
  response path from the crossbar to pipe 0's port and on the band opening
  into the sequencer (runs/final-placement.rst).
- The idle read latency is exactly the bound of 8 cycles, with none in
  reserve.
- A source segment holding records outside the frame would be projected (the
  AV1 process would not visit them); the unit relies on segments that it
  saved itself.
- The slice's abstract is written before the clock tree, so the top's timing
  across the slice edges rests on placement estimates.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5 and
Python 3. The build folder is `build/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the slice through global placement with the floorplan check,
and `signoff run --early` on the placed slice and on the synthesised top. It
takes about 25 minutes on 15 cores, over the aim of 20, most of it in the
slice's timing-driven global placement (14 minutes on 4 threads).

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make slice-place`, `make slice-dpl` | slice through global or detailed placement |
| `make slice-abstract` | slice LEF and Liberty views (slow, typical, fast) for the top |
| `make top-dpl` | top through detailed placement |
| `make slice-image`, `make top-image` | layout pictures |

A stage is rebuilt only when the content of its inputs or its command changes.
The thread count (`NUM_CORES`) is part of the command, because placement
results differ with it.
