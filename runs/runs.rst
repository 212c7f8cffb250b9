Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, from the flow's own
report after placement with ideal clocks. Hold is at the fast corner. From C5 on the
clocks are propagated, and the area includes the tree and the repair buffers.
R6's detailed route was stopped in its fourth pass, so its DRC figure is the
router's count at that point, not a result. Sign-off rows give signoff's own
slack on extracted parasitics (setup at SS, hold at FF) and its DRC count.
S10's DRC figure is the router's count in its 53rd pass, still running.
S11 was stopped by the kernel for memory in detailed routing. S12's hold
figure at sign-off is at SS (its only miss); E1 is the ECO revision at
809.39 ps, timed by signoff on its own routed database, and E2 the same
round in S14. S14 rebuilt S13's base byte for byte, and E2 E1's ECO. B1 is revision B's first round at
1.188 GHz, on a base rebuilt in the working build folder; B2 and BE1 are
revision B at 1.188 GHz and 1.2355 GHz in S15, the release 1.1 run, beside
the base S15 and the ECO round E3.

===  =======  ============  =====  ========  ========  =========  ========  ====  ========  ======
Run  Commit   Stage         Cells  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC   Area um2  Record
===  =======  ============  =====  ========  ========  =========  ========  ====  ========  ======
P1   72e1f5f  placement     68007  n/a       n/a       --         --        --    14252     p1-p4
P3   5afc346  placement     54487  -39.7     -1063.7   --         --        --    12356     p1-p4
P4   9d0e862  placement     51755  -17.6     -97.2     --         --        --    12746     p1-p4
C5   9e222f6  clock tree    51755  -1.8      -1.8      +7.1       --        --    14060     c5-r6
R6   9e222f6  global route  51755  -30.8     -1135.7   -10.9      0         --    14060     c5-r6
R6   9e222f6  detail route  --     --        --        --         0         1550  14060     c5-r6
C7   27e15b5  clock tree    51755  -1.2      -2.2      -1.1       --        --    --        c7-s10
C7   f5b8b18  clock tree    51755  +9.1      0         -1.1       --        --    13606     c7-s10
S8   5849966  clock tree    51755  +9.1      0         -1.1       --        --    13606     c7-s10
S8   5849966  global route  51755  +14.8     0         +9.6       0         --    13670     c7-s10
S8   5849966  sign-off      --     +30.4     0         -9.1       0         0     --        c7-s10
S10  31d14ba  clock tree    51755  +27.0     0         +4.4       --        --    13639     c7-s10
S10  31d14ba  global route  51755  +11.9     0         +16.9      0         --    --        c7-s10
S10  31d14ba  detail route  --     --        --        --         0         1     --        c7-s10
S11  1cb828c  clock tree    51755  +25.9     0         +3.0       --        --    --        s11-s13
S11  1cb828c  global route  51755  +21.5     0         +19.0      0         --    --        s11-s13
S12  08b408e  clock tree    51755  +22.6     0         +6.8       --        --    --        s11-s13
S12  08b408e  global route  51755  +18.8     0         +10.1      0         --    --        s11-s13
S12  08b408e  post-route    --     +33.4     0         +1.0       --        0     --        s11-s13
S12  08b408e  sign-off      --     +33.4     0         -0.05      0         0     --        s11-s13
S13  20cae54  clock tree    51755  +23.3     0         +6.8       --        --    --        s11-s13
S13  20cae54  global route  51755  +18.7     0         +10.1      0         --    --        s11-s13
S13  20cae54  post-route    55457  +35.6     0         +8.8       --        0     --        s11-s13
S13  20cae54  sign-off      55457  +35.6     0         +8.6       0         0     --        s11-s13
E1   20cae54  ECO sign-off  55457  +7.6      0         +8.6       0         0     --        s11-s13
S14  5c60274  clock tree    51755  +23.3     0         +6.8       --        --    --        s14
S14  5c60274  global route  51755  +18.7     0         +10.1      0         --    --        s14
S14  5c60274  post-route    55457  +35.6     0         +8.8       --        0     --        s14
S14  5c60274  sign-off      55457  +35.6     0         +8.6       0         0     --        s14
E2   5c60274  ECO sign-off  55457  +7.6      0         +8.6       0         0     --        s14
S14  5c60274  release       55457  +35.6     0         +8.6       0         0     --        s14
E2   5c60274  ECO release   55457  +7.6      0         +8.6       0         0     --        s14
B1   102d261  sign-off      55504  -24.6     -27.4     +8.5       0         0     --        revision_b
S15  a64efb4  post-route    55457  +35.6     0         +8.8       --        0     --        s15
S15  a64efb4  sign-off      55457  +35.6     0         +8.6       0         0     --        s15
E3   a64efb4  ECO sign-off  55457  +7.6      0         +8.6       0         0     --        s15
B2   a64efb4  sign-off      55504  +35.6     0         +8.5       0         0     --        revision_b
BE1  a64efb4  ECO sign-off  55504  +7.6      0         +8.4       0         0     --        revision_b
S15  a64efb4  release       55457  +35.6     0         +8.6       0         0     --        s15
E3   a64efb4  ECO release   55457  +7.6      0         +8.6       0         0     --        s15
B2   a64efb4  release       55504  +35.6     0         +8.5       0         0     --        revision_b
BE1  a64efb4  ECO release   55504  +7.6      0         +8.4       0         0     --        revision_b
CP1  e87d734  placement     50934  -63.9     -1531.6   --         0         --    12940     revision_c
CP1  e87d734  clock tree    50934  -14.8     -133.8    +4.6       --        --    --        revision_c
CP2  e87d734  placement     50934  -239.0    -27330.7  --         0         --    --        revision_c
CP3  e87d734  placement     50934  -226.4    -5932.2   --         0         --    --        revision_c
CP4  e87d734  placement     50934  -81.7     -2063.3   --         0         --    --        revision_c
CP5  e87d734  placement     50934  -46.2     -759.2    --         0         --    --        revision_c
CP6  e87d734  placement     50934  -70.7     -1804.5   --         0         --    --        revision_c
CP6  e87d734  clock tree    50934  -17.0     -29.8     -2.1       --        --    --        revision_c
CR1  22fda0d  clock tree    50934  +7.0      0         +5.1       --        --    --        revision_c
CR1  22fda0d  global route  50934  -8.2      -26.6     +10.0      0         --    --        revision_c
CR1  22fda0d  post-route    55928  +9.5      0         +7.8       --        0     --        revision_c
CR1  22fda0d  sign-off      55928  +9.5      0         +6.8       0         0     --        revision_c
CE1  22fda0d  ECO sign-off  55951  -21.8     -126.4    +10.0      0         0     --        revision_c
S16  e87d734  post-route    55457  +35.6     0         +8.8       --        0     --        revision_c
CT1  e0d44bf  ECO estimate  55928  +7.0      0         +10.0      --        --    --        revision_c
S17  e0d44bf  sign-off      55457  +35.6     0         +8.6       0         0     --        s17
S17  e0d44bf  C sign-off    55928  +9.5      0         +6.8       0         0     --        s17
S17  e0d44bf  C release     55928  +9.5      0         +6.8       0         0     --        s17
S17  e0d44bf  CE sign-off   55953  -14.5     -69.1     +10.0      0         0     --        s17
CS1  9172a17  clock tree    51767  +30.0     0         -19.3      0         --    13267     revision_c
CS1  9172a17  global route  51767  +29.0     0         +3.5       0         --    --        revision_c
CS1  9172a17  post-route    --     +31.4     0         +6.6       --        0     --        revision_c
CS1  9172a17  ECO round     --     +10.5     0         +7.0       --        0     --        revision_c
S18  b3feef8  sign-off      55457  +35.6     0         +8.6       0         0     --        s18
S18  b3feef8  ECO sign-off  55457  +7.6      0         +8.6       0         0     --        s18
S18  b3feef8  B sign-off    55504  +35.6     0         +8.5       0         0     --        s18
S18  b3feef8  BE sign-off   55504  +7.6      0         +8.4       0         0     --        s18
S18  b3feef8  C sign-off    55928  +9.5      0         +6.8       0         0     --        s18
S18  b3feef8  CE sign-off   55953  -14.5     -69.1     +10.0      0         0     --        s18
S19  883a63b  C clock tree  52412  +26.7     0         +1.4       --        --    --        s19
S19  883a63b  C gl. route   52412  +29.0     0         +9.4       0         --    --        s19
S19  883a63b  C sign-off    55273  +30.8     0         +3.6       0         0     --        s19
S19  883a63b  CE sign-off   55273  +10.1     0         +3.6       0         0     --        s19
S19  b91cfac  clock tree    52002  +9.2      0         +8.4       --        --    --        s19
S19  b91cfac  global route  52002  +20.2     0         +10.1      0         --    --        s19
S19  b91cfac  sign-off      55161  +38.0     0         +7.6       0         0     --        s19
S19  b91cfac  E sign-off    55163  +10.9     0         +10.1      0         0     --        s19
S19  b91cfac  B sign-off    55210  +37.7     0         +10.1      0         0     --        s19
BF1  a40252a  clock tree    52002  +21.9     0         -3.5       --        --    --        s19
S20  1d0dd7b  C clock tree  52412  +26.1     0         +4.1       --        --    --        s20
S20  1d0dd7b  C gl. route   52412  +25.8     0         +7.9       0         --    --        s20
S20  1d0dd7b  C sign-off    55344  +34.2     0         +7.4       0         0     --        s20
S20  1d0dd7b  CE sign-off   55346  +10.3     0         +10.2      0         0     --        s20
S20  1d0dd7b  clock tree    52002  +21.9     0         -3.5       --        --    --        s20
S20  1d0dd7b  global route  52002  +23.8     0         +10.0      0         --    --        s20
S20  1d0dd7b  sign-off      55207  +36.4     0         -0.7       0         0     --        s20
S20  c11e643  sign-off      55208  +36.4     0         +10.0      0         0     --        s20
S20  c11e643  E sign-off    55208  +10.9     0         +10.1      0         0     --        s20
S20  c11e643  B sign-off    55254  +36.7     0         +10.1      0         0     --        s20
S20  c11e643  BE sign-off   55254  +10.9     0         +10.1      0         0     --        s20
===  =======  ============  =====  ========  ========  =========  ========  ====  ========  ======

CP1 to CP6 are revision C's outline and arrangement trials, CR1 C's flow at
1.188 GHz and CE1 round 1 on CR1 at 1.2355 GHz, all in the working build
folder. Their cell count is C's own synthesis, and CP placement rows give
overflow from a global route of the placed database. S16 is the base
rebuilt from a clean checkout of e87d734 beside CR1, byte for byte equal to
S15. CT1 is C's own round estimated before its detailed route, and S17
release 1.2's run (the base, C, and C's round as CE). CS1 is C with the
blend mapped by ABC on its own, through the clock tree and a global route
of its tree database; at the ECO period its tree stage reads -1.3 ps
(TNS -4.4 ps), against CR1's -24.4 ps; routed after S18, its post-route
stage reads +31.4 ps at 841.75 ps and no failing endpoint at 809.39 ps. S18 is release 1.2's run of
b3feef8, every figure as in S17. S19 is the six revisions on the RTL with
the window write register: C and C at ECO (CE) from 883a63b, the base and
the ECO round (E) from b91cfac, whose base and E sign-off rows read SIGNOFF
OPEN on the die goal and the clock-pin slew. BF1 is the base of a40252a
(1.0's core kept, gate copies bounded to 30 um) through the clock tree, in
a build folder of its own. S20 is the six revisions on 1.0's core for the
base and bounded gate copies: C and C at ECO from 1d0dd7b, whose base
sign-off row failed slack on one hold endpoint at FF (SIGNOFF FAIL), and
the base from its post-route stage on, E, B and BE from c11e643, whose second
hold pass mends that endpoint, all SIGNOFF PASS.

Cells is the synthesized cell count on rows up to the clock tree and
global route, and the routed instance count (signoff's placed cells,
fillers aside) on routed rows. S14 rebuilt S13's base byte for byte and
S15 repeated every figure of it, and E1 to E3 only resize seven of its
cells, so their count is S15's. The
databases of R6, S8, S10 and S12 were not kept, so their routed counts are
not known.

Area counts cells and macros after synthesis (P4: 7,502 um2 of cells and
5,244 um2 of macros). P1's report was overwritten before its totals were kept.
Its worst lines (-40.3 and -20.5 ps) were ``scan_en`` paths of an earlier flow
setting that no longer exists, so it gives no register-to-register figure.
