.. ----------------------------------------------------------------------
.. index.rst  Table of flow and bench runs
.. ----------------------------------------------------------------------

===========================================
Tubingen-MFMV runs
===========================================

1 Flow runs
===========

Each run below went through ORFS synthesis and the project's own stages on 4
threads for the slice and 8 for the top, detailed routing on 12. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup
uncertainty, as reported by flow/report_timing.tcl after the stage named,
with an ideal clock up to scan stitching and the built tree from the tree on.
Hold is the worst of both corners from the tree on. DRC is the detailed
router's count of violations left. Area is the standard cells' area, without
the macros.

=========  =====  =====  =======  ========  ========  =====  =======  ======  ==========
Run        Level  LANES  Stage    WNS (ps)  TNS (ps)  Hold   Ovfl.    DRC     Area (um2)
=========  =====  =====  =======  ========  ========  =====  =======  ======  ==========
slice-p1   slice  2      gpl      -264.2    -201,123  +14.2  --       --      9,622.6
slice-p2   slice  2      gpl      -595.1    -879,444  +14.0  --       --      9,998.7
slice-p3   slice  1      dpl      -60.1     -46,024   +15.5  --       --      9,546.7
slice-p4   slice  1      dpl      +21.0     0         +14.2  --       --      7,401.8
slice-p5   slice  1      dpl      +66.7     0         +14.2  --       --      7,397.6
top-p1     top    1      gpl      -230.5    -14,634   +14.8  --       --      7,738.2
top-p2     top    1      dpl      +0.5      0         +14.5  --       --      7,157.7
slice-p6   slice  1      dpl      +58.0     0         +14.2  --       --      7,397.0
top-p3     top    1      dpl      -3.9      -11       +14.2  --       --      7,131.7
slice-l1   slice  1      grt      +5.6      0         +3.8   0        --      8,088.1
top-l1     top    1      stitch   -88.6     -1,665    -8.7   --       --      7,410.2
slice-l2   slice  1      drt      --        --        --     0        8,239   8,088.1
slice-l3   slice  1      grt      +2.0      0         +2.0   0        2,899   8,143.3
slice-l4   slice  1      signoff  met       0         -1.2   0        3,499   8,143.3
top-l2     top    1      stitch   -87.9     -384      -6.5   --       --      7,297.6
slice-l5   slice  1      cts      -36.2     -50       +14.5  --       --      8,247.7
slice-l6   slice  1      grt      -7.6      -8        +7.4   0        --      8,165.4
slice-l7   slice  1      cts      -20.8     -348      +14.9  --       --      8,245.4
slice-l8   slice  1      grt      -15.2     -218      +7.8   0        --      8,257.1
slice-l8   slice  1      signoff  -26.8     -1,103    +4.2   0        2,607   8,257.4
top-l3     top    1      stitch   -78.4     -1,399    +1.3   --       --      7,349.5
top-l3     top    1      cts      -205.8    -14,729   +10.0  --       --      7,926.6
top-l3     top    1      grt      stopped   --        --     >0       --      --
slice-l9   slice  1      cts      -18.9     -37       +14.9  --       --      8,246.7
slice-l9   slice  1      grt      -23.4     -882      +7.8   0        --      8,258.3
slice-l9   slice  1      signoff  -6.0      -44       +4.2   0        2,765   8,258.5
slice-l10  slice  1      signoff  -6.0      -44       +4.2   0        2,765   8,258.5
top-l4     top    1      gpl      -300.4    -13,703   +14.4  --       --      7,668.6
top-l4     top    1      dpl      -93.0     -974      +14.8  --       --      7,668.8
top-l4     top    1      stitch   -59.8     -2,606    -12.4  --       --      7,931.3
top-l4     top    1      cts      -75.9     -367      +9.8   --       --      8,257.3
top-l4     top    1      grt      stopped   --        --     99,887   --      --
top-l5     top    1      gpl      -182.7    -4,876    +14.1  --       --      7,587.6
top-l5     top    1      dpl      -111.4    -206      +14.3  --       --      7,584.0
top-l5     top    1      stitch   -60.8     -5,585    -10.2  --       --      7,868.3
top-l5     top    1      cts      -50.5     -271      +8.6   --       --      8,200.2
top-l6     top    1      gpl      -378.0    -2,117    +14.1  --       --      7,769.0
top-l6     top    1      dpl      -114.3    -241      +14.2  --       --      7,747.6
top-l6     top    1      stitch   -72.6     -10,082   -3.9   --       --      8,206.5
top-l6     top    1      cts      -83.0     -572      +10.0  --       --      8,488.0
top-l6     top    1      grt      stopped   --        --     100,744  --      --
top-l7     top    1      gpl      -61.8     -7,505    +13.9  --       --      7,726.4
top-l7     top    1      dpl      -3.0      -14       +14.9  --       --      7,715.9
top-l7     top    1      stitch   -95.9     -18,510   -4.6   --       --      8,140.7
top-l7     top    1      cts      -52.4     -7,829    +9.5   --       --      8,479.7
top-l7     top    1      grt      stopped   --        --     404      --      --
top-l8     top    1      gpl      -192.9    -40,767   +13.7  --       --      7,877.0
top-l8     top    1      dpl      -29.8     -113      +13.7  --       --      7,827.2
top-l8     top    1      stitch   -93.0     -23,589   +17.8  --       --      8,321.7
top-l8     top    1      cts      -61.5     -44,601   +9.9   --       --      8,723.1
top-l9     top    1      gpl      -80.6     -4,365    +14.2  --       --      7,689.2
top-l9     top    1      dpl      -11.6     -43       +14.2  --       --      7,679.4
top-l9     top    1      stitch   -87.8     -7,683    -5.9   --       --      8,097.0
top-l9     top    1      cts      -56.6     -358      +10.0  --       --      8,361.1
top-l9     top    1      grt      -175.6    -48,646   -36.8  0        --      8,682.5
top-l9     top    1      final    -172.9    -37,477   -32.1  0        11,294  8,682.5
slice-l11  slice  1      cts      +12.3     0         +14.8  --       --      8,190.4
slice-l11  slice  1      grt      -2.3      -14       +8.6   0        --      8,199.2
slice-l11  slice  1      final    +8.4      0         +5.5   0        4       8,199.2
slice-l11  slice  1      signoff  +7.8      0         +5.5   0        4       8,202.8
top-l10    top    1      gpl      -440.4    -10,955   +15.0  --       --      7,729.6
top-l10    top    1      dpl      -94.6     -427      +15.2  --       --      7,722.1
top-l10    top    1      stitch   -65.2     -2,205    -7.1   --       --      8,146.3
top-l10    top    1      cts      -40.9     -167      +9.7   --       --      8,723.1
top-l10    top    1      grt      -304.5    -42,268   -36.5  0        --      9,032.5
top-l10    top    1      final    -248.6    -11,667   -34.8  0        801     9,032.5
top-l10    top    1      signoff  -247.9    --        -34.8  0        801     9,038.1
slice-l12  slice  1      cts      -0.6      -1        +14.9  --       --      8,159.9
slice-l12  slice  1      grt      -8.1      -21       +9.1   0        --      8,168.9
slice-l12  slice  1      final    +16.9     0         +4.1   0        4       8,168.9
slice-l12  slice  1      signoff  +13.4     0         +3.7   0        4       8,172.4
top-l11a   top    1      stitch   -410.7    -112,676  -4.6   --       --      9,214.7
top-l11b   top    1      grt      -614.1    -509,393  -493   0        --      9,176.6
top-l12    top    1      gpl      -186.6    -68,090   +43.2  --       --      8,419.1
top-l12    top    1      dpl      -69.1     -23,614   +42.6  --       --      8,423.3
top-l12    top    1      stitch   -100.9    -54,938   -9.8   --       --      8,914.8
top-l12    top    1      cts      -168.3    -84,797   +7.5   --       --      10,026.6
top-l13    top    1      cts      -193.3    -93,872   +7.5   --       --      10,006.6
top-l14    top    1      cts      -193.3    -93,872   +6.7   --       --      9,979.9
top-l14    top    1      grt      stopped   --        --     70       --      --
top-l15    top    1      cts      -154.8    -6,771    +9.9   --       --      9,146.1
top-l16    top    1      cts      -40.7     -1,477    +9.9   --       --      9,127.6
top-l16    top    1      grt      stopped   --        --     0        --      --
slice-l13  slice  1      gpl      +7.2      0         +12.8  --       --      7,388.1
slice-l13  slice  1      cts      +0.8      0         +14.7  --       --      8,139.4
slice-l13  slice  1      grt      -7.4      -45       +4.6   0        --      8,147.5
slice-l13  slice  1      final    +8.1      0         +5.5   0        4       8,147.5
slice-l13  slice  1      signoff  +5.1      0         +5.5   0        4       8,167.0
top-l17    top    1      gpl      -82.3     -8,502    +16.0  --       --      7,700.6
top-l17    top    1      dpl      -3.0      -21       +16.0  --       --      7,691.4
top-l17    top    1      stitch   -125.8    -12,080   +2.1   --       --      8,115.9
top-l17    top    1      cts      -27.3     -73       +9.9   --       --      9,013.3
top-l17    top    1      grt      stopped   --        --     502      --      --
slice-l14  slice  1      cts      +0.7      0         +14.8  --       --      8,140.9
slice-l14  slice  1      grt      -11.1     -129      +5.0   0        --      8,149.8
slice-l14  slice  1      final    +7.4      0         +4.0   0        4       8,149.8
slice-l14  slice  1      signoff  +3.6      0         +4.0   0        4       8,169.2
top-l18    top    1      cts      -27.3     -73       +9.9   --       --      9,014.0
top-l18    top    1      grt      stopped   --        --     867      --      --
top-l18    top    1      grt      -392.2    -10,244   -15.0  0        --      9,014.0
top-l18    top    1      final    -423.0    -12,703   -40.6  0        1,064   9,014.0
top-l18    top    1      signoff  -422.0    -12,020   -40.6  0        1,062   9,019.6
slice-l15  slice  1      gpl      +12.1     0         +14.1  --       --      7,291.8
slice-l15  slice  1      cts      -2.5      -3        +14.8  --       --      8,030.4
slice-l15  slice  1      grt      -16.8     -17       +7.3   0        --      8,038.1
slice-l15  slice  1      final    +0.8      0         +2.1   0        0       8,038.1
slice-l15  slice  1      signoff  -0.9      -2        +2.1   0        0       8,041.5
top-l19    top    1      gpl      -134.2    -20,908   +15.2  --       --      7,186.4
top-l19    top    1      cts      -55.4     -17,223   +9.0   --       --      8,334.5
top-l19    top    1      grt      -354.5    -80,612   -18.4  0        --      8,334.5
top-l20    top    1      gpl      +12.0     0         +14.7  --       --      7,034.5
top-l20    top    1      cts      +8.5      0         +9.9   --       --      8,261.3
top-l20    top    1      grt (1)  -389.2    -176,197  -19.7  0        --      8,261.3
top-l20    top    1      grt      -227.7    -42,899   -44.9  0        --      8,261.3
top-l21    top    1      gpl      -16.5     -529      +14.9  --       --      7,025.8
top-l21    top    1      dpl      +14.9     0         +14.8  --       --      7,025.8
top-l21    top    1      cts      +9.2      0         +9.8   --       --      8,258.4
top-l21    top    1      grt      -173.6    -16,054   -16.7  0        --      8,258.4
top-l21    top    1      final    -234.1    -17,864   -57.6  0        206     8,258.4
slice-l16  slice  1      final    +3.3      0         +2.1   0        0       8,038.1
slice-l16  slice  1      signoff  +1.6      0         +2.1   0        0       8,041.5
top-l21    top    1      signoff  -234.1    -16,470   -57.6  0        207     8,264.0
top-l22    top    1      gpl      -16.5     -529      +14.9  --       --      7,025.8
top-l22    top    1      cts      +10.0     0         +9.6   --       --      7,874.2
top-l22    top    1      grt      -83.3     -9,240    -15.4  0        --      7,874.2
top-l22    top    1      final    -95.0     -213      -16.4  0        166     7,874.2
top-l22    top    1      signoff  -35.8     -118      -15.9  0        166     7,879.8
top-l23    top    1      patch    -35.2     -1,606    +8.2   0        361     7,899.6
top-l23    top    1      final    +0.4      0         -3.0   0        361     7,899.6
top-l23    top    1      signoff  +0.4      0         -3.0   0        361     7,905.2
slice-l17  slice  1      patch    -0.2      0         +5.0   0        0       8,038.6
slice-l17  slice  1      signoff  +3.6      0         +5.0   0        0       8,042.0
slice-l18  slice  1      dpl      +18.0     0         +14.4  --       --      7,513.2
slice-l18  slice  1      cts      +10.0     0         +14.8  --       --      8,280.3
slice-l18  slice  1      grt      -2.8      -5        +3.3   0        --      8,288.7
slice-l18  slice  1      patch    +11.6     0         +1.1   0        0       8,289.1
slice-l18  slice  1      final    +11.6     0         +1.1   0        0       8,289.1
top-l26    top    1      gpl      -77.8     -5,349    +17.9  --       --      7,162.8
top-l26    top    1      dpl      +0.7      0         +18.0  --       --      7,162.3
top-l26    top    1      cts      -32.2     -4,321    +7.7   --       --      8,049.5
top-l26    top    1      grt      -22.6     -121      -9.5   0        --      8,528.5
slice-l19  slice  1      dpl      +21.0     0         +11.2  --       --      7,493.8
slice-l19  slice  1      cts      +10.5     0         +14.9  --       --      8,258.4
slice-l19  slice  1      grt      -4.4      -23       +5.1   0        --      8,266.1
slice-l19  slice  1      patch    -7.6      -274      +4.4   0        0       8,266.1
slice-l19  slice  1      final    +22.6     0         +4.4   0        0       8,266.1
top-l27    top    1      gpl      -44.8     -3,224    +15.0  --       --      7,125.1
top-l27    top    1      dpl      -3.2      -11       +15.0  --       --      7,124.9
top-l27    top    1      cts      -28.3     -2,652    +7.7   --       --      7,998.1
top-l27    top    1      grt      -87.0     -343      -16.7  0        --      8,447.2
top-l27    top    1      final    -78.5     -401      -24.8  0        0       8,447.2
slice-l19  slice  1      signoff  +22.6     0         +4.4   0        0       8,269.0
top-l27    top    1      signoff  -78.5     -399      -25.3  0        0       8,452.8
top-l28    top    1      patch    -57.5     -2,165    +6.6   0        0       8,477.9
top-l28    top    1      final    -9.3      -22       +4.8   0        0       8,477.9
top-l29a   top    1      edit     -57.4     -2,147    -8.1   0        0       8,478.0
top-l29    top    1      edit     -57.5     -2,132    +6.6   0        0       8,478.2
top-l29    top    1      final    -9.3      -16       +4.8   0        0       8,478.2
=========  =====  =====  =======  ========  ========  =====  =======  ======  ==========

(1) with M7 as the global router's top layer, which then blocks M7 over
the slices (runs/layout-eleventh-pass.rst, section 3).

The records explain the runs that decided something:

* :doc:`slice-trial` covers slice-p1 to slice-p3, the first synthesis and
  the choice of ``LANES``;
* :doc:`slice-rework` covers slice-p4 and slice-p5, after the slice's
  timing rework;
* :doc:`top-placement` covers top-p1 and top-p2;
* :doc:`bench` covers the testbench's figures, coverage and mutants;
* :doc:`final-placement` covers slice-p6 and top-p3, the placements of the
  landed RTL;
* :doc:`layout-first-pass` covers slice-l1 (scan, clock tree and global
  route, with hold at both corners) and top-l1 (scan stitching);
* :doc:`layout-second-pass` covers slice-l2 to slice-l4 (the slice's pins
  spread after its first detailed route, its GDS and views) and top-l2 (the
  top placed again on the new pins); slice-l2 and slice-l3 give the
  violations left when their detailed routes were stopped;
* :doc:`layout-third-pass` covers slice-l5 to slice-l8 (south pins by
  logic, clock gate latency, repair after hold, renamed port nets, SRAM clock
  buffers), the slice's detailed route and sign-off run, and top-l3;
* :doc:`layout-fourth-pass` covers slice-l9 and slice-l10 (extraction in
  every corner, repair after routing by threshold swaps, the slice's second
  sign-off run) and top-l4 and top-l5 (logic kept in the south strip, the
  write-back buffers moved);
* :doc:`layout-fifth-pass` covers top-l6 to top-l8 (the strip's height and
  the top's spare routing tracks) and the trial repair with buffers and an
  incremental reroute on slice-l10;
* :doc:`layout-sixth-pass` covers top-l9 (the edge exchange registers
  between the slices, the top's first detailed route and GDS) and the
  trial slice-l11 (the slice's south pins spread, with a sparse band
  under them);
* :doc:`layout-seventh-pass` covers slice-l11 (the slice built on its
  spread south pins, routed to iteration 20, and its sign-off run) and
  top-l10 (the top's cells spread, hold uncertainty on the registers
  behind the slices);
* :doc:`layout-eighth-pass` covers slice-l12 (three clock gates moved to
  nearer leaves, a trial of a larger slew margin), the top's grid via
  stacks against the deck's width rules, and top trials stopped before routing
  (top-l11a and top-l11b: rows cut in the channels, then an upper-layer
  wire estimate; top-l12 to top-l15: placement at 0.40, wider hold
  margins, and the committed flow through its tree);
* :doc:`layout-ninth-pass` covers the views' clock gate latency, top-l16
  (the top on the corrected views, stopped in its global route), slice-l13
  (buffers on constant nets removed, stronger scan output buffers, and its
  sign-off run), slice-l14 (SRAM clock buffers on a ground strap, the
  slice's drop within its bar) and top-l17 (the top on slice-l13, stopped
  on global-route overflow);
* :doc:`layout-tenth-pass` covers the overflow at the foot of the channel
  between slices 1 and 2, top-l18 (the top routed and signed off on
  slice-l14), slice-l15 (the resolver's constant rank bits, the frozen
  outline and stacked banks one track apart) and top-l19 (pipe wires held
  over the slices);
* :doc:`layout-eleventh-pass` covers top-l20 (strip buffers fixed; the
  global router's top layer blocked over the slices), top-l21 (each pipe
  wire on an M7 column of its own) and slice-l16 (repair after routing,
  a wider swap margin);
* :doc:`layout-twelfth-pass` covers the slice's views on the abstract
  that obstructs its outline, top-l22 (pipe wires routed first, delay
  cells for the hold repair), slice-l17 (port buffers on the routed
  slice, rerouted clean) and top-l23 (setup and hold repair on top-l22's
  routed database);
* :doc:`layout-thirteenth-pass` covers the flat check's reference
  register, top-l24 (slew and setup repair at global route, 20 router
  iterations, clock leaves of 30 um, built on slice-l17's views; its
  sign-off stopped on 695 nets that the repair after routing left
  unrouted), top-l24b (that repair run again and signed off) and top-l25
  (pipe wires under a spacing rule, stopped in its detailed route);
* :doc:`save-path-mends` covers the RTL change after freeze for the save
  path and the context writes, its bench tests and mutants, slice-l18 (the
  slice of the new RTL, routed and signed off) and top-l26 (the top of the
  new RTL, placed);
* :doc:`band-time-scan-hold` covers the RTL change for the slow second band
  and the held scan reads, its bench tests, the slice's row-end grid
  straps, slice-l19 and top-l27;
* :doc:`top-l27-signoff` covers the rebuild of slice-l19 and top-l27 from
  the committed files, the slice's sign-off, the top's first sign-off on the
  corrected power entry, the top's own checks and a trial of the top's
  repair after routing without the setup repair's buffering;
* :doc:`top-l28` covers the cause of RSZ-0074 in the top's repair after
  routing, its mend, top-l28 and its sign-off;
* :doc:`top-l29` covers the named edits on the top's routed database (the
  boundary clock skew and the flat hold miss), top-l29a and top-l29, and
  top-l29's sign-off and own checks;
* :doc:`own-checks-sim` and :doc:`own-checks-physical` cover the project's
  own checks and their failing demonstrations.

2 Bench runs
============

The testbench runs under ``signoff run --only design,bench`` at the top
level; its figures are those of the workload run.

=================================  =====  ============  ==================  ================
State of the RTL                   LANES  sbrow_cycles  idle_read_latency   Goal value (max
                                                                            1,600)
=================================  =====  ============  ==================  ================
first full RTL                     2      1,723         7                   1,723
first full RTL                     1      2,879         7                   1,440
after the slice timing rework      1      2,885         7                   1,443
after the top timing rework        1      2,887         8                   1,444
after the save path mends          1      2,887         8                   1,444
after the band time mends          1      2,887         8                   1,444
=================================  =====  ============  ==================  ================

The goal value is ``sbrow_cycles * LANES / 2``, as the locked limits define
it.
