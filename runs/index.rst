Runs
====

One row a run that decided something. Timing is at the slow corner (SS, 0.63 V,
100 C) with scan flops, clock gates, 5% derates and uncertainty in, ideal clocks
and estimated wires unless the stage says otherwise. Cells are synthesised
cells; area is standard-cell area without SRAMs. Overflow is the global
router's, and DRC counts the detailed router's violations.

=====================  ============  ==========  =======  ========  =======  ========  =====  =========  =========================================
run                    level         stage       WNS ps   TNS ps    hold ps  overflow  DRC    cells      record
=====================  ============  ==========  =======  ========  =======  ========  =====  =========  =========================================
buffer trial           top buffers   synthesis   -210     n/a       n/a      n/a       n/a    69,948     `r01_buffer_area.rst`
first synthesis        fc_port       synthesis   -14      n/a       n/a      n/a       n/a    40,025     `r02_first_synthesis.rst`
first synthesis        fcoe_adapter  synthesis   -1       n/a       n/a      n/a       n/a    58,897     `r02_first_synthesis.rst`
area passes            fcoe_adapter  synthesis   -3       n/a       n/a      n/a       n/a    46,367     `r03_top_area.rst`
first placement        fc_port       placement   0        0         +9       n/a       n/a    40,025     `r04_first_placement.rst`
first placement        fcoe_adapter  placement   -56.6    -2,867    n/a      n/a       n/a    58,897     `r04_first_placement.rst`
scan pins moved        fcoe_adapter  placement   0        0         +20      n/a       n/a    56,944     `r04_first_placement.rst`
bench, first pass      fcoe_adapter  RTL bench   n/a      n/a       n/a      n/a       n/a    n/a        `r05_bench.rst`
protocol models        model         Murphi      n/a      n/a       n/a      n/a       n/a    n/a        `r06_protocol_models.rst`
outlines resized       fc_port       placement   0        0         +20       n/a       n/a    37,373     `r08_outlines.rst`
outlines resized       fcoe_adapter  placement   0        0         +20       n/a       n/a    46,088     `r08_outlines.rst`
short core reset       fcoe_adapter  RTL bench   n/a      n/a       n/a      n/a       n/a    45,731     `r09_short_reset_and_mutants.rst`
mutants                both          RTL bench   n/a      n/a       n/a      n/a       n/a    n/a        `r09_short_reset_and_mutants.rst`
routed to GDS          fc_port       sign-off    0        0         +7       0         0      37,373     `r07-fc_port-route.rst`
partition signed off   fc_port       sign-off    +35.6    0         +9.0     0         0      37,461     `r10_partition_signoff.rst`
first routed top       fcoe_adapter  routed      -33.2    -311      +0.7     733       7      n/a        `r11_top_route.rst`
second routed top      fcoe_adapter  routed      -83.0    -3,486    +4.0     n/a       0      n/a        `r11_top_route.rst`
estimates everywhere   fcoe_adapter  global rt   n/a      n/a       n/a      7,652     n/a    46,305     `r12_top_closure.rst`
estimates from tree    fcoe_adapter  global rt   n/a      n/a       n/a      17,586    n/a    46,305     `r12_top_closure.rst`
groups in effect       fcoe_adapter  placement   -1,126   -121,383  n/a      n/a       n/a    46,305     `r12_top_closure.rst`
third top, delay cell  fcoe_adapter  routed      -4.16    -4        +5.58    2,432     0      46,908     `r12_top_closure.rst`
third top, no delay    fcoe_adapter  routed      -6.99    -11       +11.71   2,970     0      46,908     `r12_top_closure.rst`
fourth top             fcoe_adapter  routed      +8.32    0         +5.15    1,205     0      46,908     `r12_top_closure.rst`
fifth top              fcoe_adapter  routed      +8.25    0         +5.15    1,205     0      46,908     `r12_top_closure.rst`
trial B, both modes    fcoe_adapter  routed      -200.5   n/a       -0.05    4,598     n/a    46,888     `r13_closure_classes.rst`
trial E, M6-M7 0.15    fcoe_adapter  routed      +4.64    0         +5.09    1,842     n/a    46,888     `r13_closure_classes.rst`
trial F, routed trim   fcoe_adapter  routed      +3.65    0         +5.09    1,842     n/a    46,888     `r13_closure_classes.rst`
clean make signoff     fc_port       sign-off    +35.6    0         +9.0     0         0      37,461     `r13_closure_classes.rst`
clean make signoff     fcoe_adapter  sign-off    +8.65    0         +5.07    1,842     0      46,888     `r13_closure_classes.rst`
wide SRAM channels     fcoe_adapter  global rt   -56.19   -1,791    +5.45    1,202     n/a    46,888     `r14_release.rst`
release 1.0            fc_port       sign-off    +35.6    0         +9.0     0         0      37,461     `r14_release.rst`
release 1.0            fcoe_adapter  sign-off    +8.65    0         +5.07    1,842     0      46,888     `r14_release.rst`
staging per pair       fcoe_adapter  global rt   -39.87   -936      +5.52    3,720     n/a    47,008     `r15_write_staging.rst`
region per pair        fcoe_adapter  global rt   n/a      n/a       n/a      5,053     n/a    47,008     `r15_write_staging.rst`
one staging region     fcoe_adapter  global rt   n/a      n/a       n/a      6,873     n/a    47,008     `r15_write_staging.rst`
fabric pin gates       fcoe_adapter  global rt   +12.54   0         +5.50    579       n/a    46,888     `r16_release.rst`
east staging held      fcoe_adapter  global rt   n/a      n/a       n/a      26,643    n/a    46,888     `r16_release.rst`
release 1.1            fc_port       sign-off    +35.6    0         +9.0     0         0      37,461     `r16_release.rst`
release 1.1            fcoe_adapter  sign-off    +35.89   0         +5.12    579       0      46,888     `r16_release.rst`
ECO 1, 944 cells       fcoe_adapter  fill        -708.47  -20,285   -8.61    673       0      -          `r17_eco1.rst`
ECO 1, 1,204 cells     fcoe_adapter  global rt.  +4.91    0         +3.65    818       -      -          `r17_eco1.rst`
ECO 1, band, 0.65      fcoe_adapter  routed      n/a      n/a       n/a      1,914     7,104  -          `r18_eco1.rst`
ECO 1, channels        fcoe_adapter  fill        -400.76  -13,477   -20.13   406       0      -          `r18_eco1.rst`
ECO 1, 980 cells       fcoe_adapter  fill        +10.21   0         +5.52    478       0      47,995     `r18_eco1.rst`
release 1.2 (ECO 1)    fcoe_adapter  sign-off    +10.33   0         +5.47     478       0      47,995     `r18_eco1.rst`
ECO 1 RTL folded       fc_port       fill        +31.54   0         +9.03    n/a       0      37,461     `r19_release_1_2.rst`
ECO 1 RTL folded       fcoe_adapter  fill        +34.82   0         +5.19    496       0      48,015     `r19_release_1_2.rst`
repairs, first         fcoe_adapter  global rt   -238.10  -46,663   +5.59    1,185     n/a    47,765     `r19_release_1_2.rst`
skid_valid at foot     fcoe_adapter  global rt   +1.83    0         +5.52    250       n/a    47,765     `r19_release_1_2.rst`
release 1.2            fc_port       sign-off    +46.74   0         +5.39    n/a       0      38,530     `r19_release_1_2.rst`
release 1.2            fcoe_adapter  sign-off    +26.78   0         +4.97    617       0      47,765     `r19_release_1_2.rst`
four repairs           fc_port       fill        +47.47   0         +9.07    n/a       0      38,755     `r20_release_1_3.rst`
four repairs           fcoe_adapter  global rt   +13.28   0         +5.59    458       n/a    47,974     `r20_release_1_3.rst`
four repairs           fcoe_adapter  fill        +27.54   0         +5.19    458       0      47,974     `r20_release_1_3.rst`
release 1.3            fc_port       sign-off    +47.41   0         +9.11    n/a       0      38,755     `r20_release_1_3.rst`
release 1.3            fcoe_adapter  sign-off    +28.09   0         +5.18    458       0      47,974     `r20_release_1_3.rst`
paused frame put back  fcoe_adapter  global rt   +11.56   0         +3.63    385       n/a    47,957     `r21_release_1_4.rst`
paused frame put back  fcoe_adapter  fill        +9.36    0         +4.60    385       0      47,957     `r21_release_1_4.rst`
release 1.4            fcoe_adapter  sign-off    +12.54   0         +5.09    385       0      47,957     `r21_release_1_4.rst`
=====================  ============  ==========  =======  ========  =======  ========  =====  =========  =========================================

The synthesis WNS is the synthesis tool's own estimate of the layout. The
placement hold column is the worst hold slack that the placement report gives
with ideal clocks, which says little until the trees are built. The two staging-region
rows and the east staging row stopped in global routing, and their overflow is
the first pass's.
