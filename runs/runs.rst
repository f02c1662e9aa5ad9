====
Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is the worst slack in ps: setup at the slow corner (SS)
and hold at the fast corner (FF), from the flow's own reports up to
routing and from the sign-off command after it. Area is the standard-cell
area without fill, with 5,218.9 um2 of macros on top (7,692.7 um2 in the
deep key-buffer derivative's, revision 1.2's and the low-power layout's rows
d0 to d3t, sc2 to sc5t, rl0a to rl1t, lpc1 to lp3t, rel18, rel23, rel24,
rel29, rel31, rel36, rel37, rel39, rel45 to rel48, rel53 to rel56, b0, lg1 to
lg2o, md to mq, n1d, n1r, n1p, n1q and their TT rows).
Synthesis rows give the worst slack before layout, with high-fanout nets
unbuffered.

=====  ========  =========================  ==============  ========  =====  =========  ========  =====  ===========  ======
run    commit    stage reached              netlist cells   WNS       TNS    hold (FF)  overflow  DRC    area (um2)   record
=====  ========  =========================  ==============  ========  =====  =========  ========  =====  ===========  ======
s1     05083a3   synthesis                  38,297          -95.7     n/a    n/a        n/a       n/a    5,785.0      r01
s2     9e104e1   synthesis, 32 lanes        37,613          -66.9     n/a    n/a        n/a       n/a    5,748.7      r01
s3     9e104e1   synthesis, 16 lanes        35,657          -29.2     n/a    n/a        n/a       n/a    5,496.4      r01
p1     05083a3   placement                  37,283          +85.4     0      n/a        0.099     n/a    6,783.3      r03
l1     05083a3   detailed route             45,858          +36.8     0      +4.5       0         70     n/a          r04
l2     9e104e1   detailed route             46,218          +37.4     0      +6.6       0         0      n/a          r04
f1     01b42de   full sign-off              46,218          +51.9     0      +6.7       0         0      7,325.1      r05
f2     ceca3bd   full sign-off              46,558          +58.5     0      +5.0       0         0      7,367.2      r05
f3     d8f7e70   full sign-off, PASS        46,558          +58.5     0      +5.0       0         0      7,367.2      r05
c1     c85cbd6   make signoff, clean, PASS  46,558          +58.5     0      +5.0       0         0      7,367.2      r05
t1     70004f4   final, frozen outline      46,558          +40.6     0      +6.5       0         0      7,367.2      r08
e1     1a71e71   layout with ECO            46,559          +57.5     0      +8.0       0         0      7,367.3      r09
e2     1a71e71   ECO, no route hold repair  45,700          +56.0     0      +6.4       0         0      n/a          r09
e3     ceeffdf   ECO on a degraded layout   46,560          +7.9      0      +8.0       0         0      n/a          r09
f4     1a71e71   full sign-off, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r08
c2     7449cc9   make signoff, clean, PASS  46,559          +58.5     0      +8.0       0         0      7,367.3      r10
rel1   3bbb132   make signoff, release      46,559          +58.5     0      +8.0       0         0      7,367.3      r11
rel2   3bbb132   sign-off --release, PASS   46,559          +58.5     0      +8.0       0         0      7,367.3      r11
k1     36e89f3   1.1 ECO, layout sign-off   46,737          +58.5     0      +6.5       0         0      7,395.9      r12
k2     36e89f3   1.1 bench, mutants, gates  n/a             n/a       n/a    n/a        n/a       n/a    n/a          r12
k3     1b97e1e   make signoff, both, clean  46,737          +58.5     0      +6.5       0         0      7,395.9      r12
rel3   fbf3883   make signoff, release      46,737          +58.5     0      +6.5       0         0      7,395.9      r13
rel4   fbf3883   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r13
rel5   fbf3883   1.1 --release, FAIL        46,737          +58.5     0      +6.5       0         0      7,395.9      r13
k4     7bd71d7   1.1 record sign-off, PASS  46,737          +58.5     0      +6.5       0         0      7,395.9      r14
rel6   bd18b34   make signoff, both, PASS   46,737          +58.5     0      +6.5       0         0      7,395.9      r15
rel7   bd18b34   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r15
rel8   bd18b34   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r15
b1     a6c1498+  1.1 power at SS and TT     46,737          n/a       n/a    n/a        n/a       n/a    7,395.9      r16
v1     a6c1498+  swap 1, timing             46,737          +15.5     0      +7.8       0         n/a    7,395.9      r16
v2     a6c1498+  swap 2, full sign-off      46,737          +15.5     0      +7.9       0         0      7,395.9      r16
v3     a6c1498+  swap 3, power              46,737          +15.0     0      +7.9       0         n/a    7,395.9      r16
v4     a6c1498+  swap 4, full sign-off      46,737          +15.3     0      +7.9       0         0      7,395.9      r16
v5     84866e2   swap 5, power, models      46,737          +15.0     0      +7.9       0         n/a    7,395.9      r16
rel9   49f1997   make signoff, three, PASS  46,737          +15.3     0      +7.9       0         0      7,395.9      r17
rel9t  49f1997   low-leakage power at TT    46,737          n/a       n/a    n/a        n/a       n/a    7,395.9      r17
rel10  49f1997   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r17
rel11  49f1997   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r17
rel12  49f1997   low-leakage --release      46,737          +15.3     0      +7.9       0         0      7,395.9      r17
g0     31e09a5+  1.1 RTL synthesis, 0.833   38,618          -109.7    n/a    n/a        n/a       n/a    5,856.3      r18
g1     31e09a5+  1g2 synthesis, first       38,693          -196.5    n/a    n/a        n/a       n/a    5,879.9      r18
g1p    31e09a5+  1g2 placement, first       n/a             -103.2    -1837  n/a        n/a       n/a    6,974.6      r18
g1l    31e09a5+  1g2 layout of g1, to GDS   47,593          +28.6     0      +8.2       0         0      n/a          r19
g2     9482223   1g2 synthesis              38,153          -62.2     n/a    n/a        n/a       n/a    5,818.1      r18
g2p    9482223   1g2 placement              n/a             -18.0     -122   n/a        n/a       n/a    6,933.7      r19
g2l    9482223   1g2 layout to GDS          47,357          +31.8     0      +6.3       0         0      n/a          r19
g2s    c75d4de   1g2 full sign-off, PASS    47,357          +35.1     0      +6.9       0         0      7,433.5      r19
g2t    c75d4de   1g2 power at TT            47,357          n/a       n/a    n/a        n/a       n/a    7,433.5      r19
rel13  06c0d9a   make signoff, four, PASS   47,357          +35.1     0      +6.9       0         0      7,433.5      r20
rel14  06c0d9a   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r20
rel15  06c0d9a   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r20
rel16  06c0d9a   low-leakage --release      46,737          +15.3     0      +7.9       0         0      7,395.9      r20
rel17  06c0d9a   1g2 --release, PASS        47,357          +35.1     0      +6.9       0         0      7,433.5      r20
d0     4bf584f+  deep synthesis, first      44,193          -325.8    n/a    n/a        n/a       n/a    6,926.2      r21
d0l    4bf584f+  deep layout of d0, to GDS  56,497          +47.5     0      +6.9       0         0      n/a          r21
d1     126a603   deep synthesis             43,747          -327.1    n/a    n/a        n/a       n/a    6,896.6      r21
d1p    126a603   deep placement             n/a             +32.1     0      n/a        n/a       n/a    8,253.5      r21
d1l    126a603   deep layout to GDS         56,485          +48.8     0      +6.2       0         0      n/a          r21
d1o    e68d925   deep own checks, PASS      56,485          n/a       n/a    n/a        n/a       n/a    n/a          r21
d3r    e68d925+  deep, three runs, latency  n/a             n/a       n/a    n/a        n/a       n/a    n/a          r21
d3t    e68d925   1.1 latency, 200 and 500   n/a             n/a       n/a    n/a        n/a       n/a    n/a          r21
d1s    4a06be2   deep full sign-off, PASS   56,485          +41.2     0      +6.1       0         0      9,080.5      r21
d1t    4a06be2   deep power at TT           56,485          n/a       n/a    n/a        n/a       n/a    9,080.5      r21
rel18  51e3bea   make signoff, five, PASS   56,485          +41.2     0      +6.1       0         0      9,080.5      r22
rel19  51e3bea   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r22
rel20  51e3bea   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r22
rel21  51e3bea   low-leakage --release      46,737          +15.3     0      +7.9       0         0      7,395.9      r22
rel22  51e3bea   1g2 --release, PASS        47,357          +35.1     0      +6.9       0         0      7,433.5      r22
rel23  51e3bea   deep --release, PASS       56,485          +41.2     0      +6.1       0         0      9,080.5      r22
rel24  b15f535   make signoff, five, PASS   56,485          +41.2     0      +6.1       0         0      9,080.5      r22
rel25  b15f535   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r22
rel26  b15f535   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r22
rel27  b15f535   low-leakage --release      46,737          +15.3     0      +7.9       0         0      7,395.9      r22
rel28  b15f535   1g2 --release, PASS        47,357          +35.1     0      +6.9       0         0      7,433.5      r22
rel29  b15f535   deep --release, PASS       56,485          +41.2     0      +6.1       0         0      9,080.5      r22
sc0    2e7be51+  spare study, logic, PASS   n/a             n/a       n/a    n/a        n/a       n/a    n/a          r23
sc1    2e7be51+  1.0 from new flow, to GDS  46,559          +57.5     0      +8.0       0         0      n/a          r23
sc2    2e7be51+  deep spares, to GDS        56,622          +36.0     0      +8.8       0         0      n/a          r23
sc2o   2e7be51+  deep spares checks, PASS   56,622          n/a       n/a    n/a        n/a       n/a    n/a          r23
sc2s   2e7be51+  deep spares partial, PASS  56,622          +37.0     0      +8.7       n/a       n/a    9,122.4      r23
sc2n   2e7be51+  deep, spares off, to GDS   56,485          +48.8     0      +6.2       0         0      n/a          r23
sc3    2e7be51+  sparser grid, report FAIL  56,613          +38.6     0      +7.0       0         0      n/a          r23
sc5s   9400e83   deep spares, sign-off      56,622          +37.0     0      +8.7       0         0      9,122.4      r24
sc5t   9400e83   deep spares power at TT    56,622          n/a       n/a    n/a        n/a       n/a    n/a          r24
rl0a   a3a446e+  1.2 on spares, ECO stops   56,622          +36.9     0      -99.5      0         0      n/a          r24
rl0b   a3a446e+  1.2 on spares, ECO stage   56,622          +36.0     0      +1.9       0         0      n/a          r24
rl0c   a3a446e+  1.2 on spares, to GDS      56,622          +36.1     0      +5.7       0         0      n/a          r24
rl1    9400e83   1.2 metal-only, to GDS     56,622          +36.1     0      +5.7       0         0      n/a          r24
rl1o   9400e83   1.2 own checks, PASS       56,622          n/a       n/a    n/a        n/a       n/a    n/a          r24
rl1l   9400e83   1.2 latency at 500, LIMIT  n/a             n/a       n/a    n/a        n/a       n/a    n/a          r24
rl1s   9400e83   1.2 sign-off, PASS         56,622          +37.0     0      +5.7       0         0      9,122.4      r24
rl1t   9400e83   1.2 power at TT            56,622          n/a       n/a    n/a        n/a       n/a    n/a          r24
rel30  851edc3   make signoff, 1g2 killed   56,622          n/a       n/a    n/a        n/a       n/a    n/a          r25
ci15   851edc3   CI, make test, PASS        n/a             n/a       n/a    n/a        n/a       n/a    n/a          r25
rel31  56616b8   make signoff, six, PASS    56,622          +37.0     0      +5.7       0         0      9,122.4      r25
rel32  56616b8   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r25
rel33  56616b8   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r25
rel34  56616b8   low-leakage --release      46,737          +15.3     0      +7.9       0         0      7,395.9      r25
rel35  56616b8   1g2 --release, PASS        47,357          +35.1     0      +6.9       0         0      7,433.5      r25
rel36  56616b8   deep --release, PASS       56,622          +37.0     0      +8.7       0         0      9,122.4      r25
rel37  56616b8   1.2 --release, PASS        56,622          +37.0     0      +5.7       0         0      9,122.4      r25
lpc1   5d82e89+  low-power control, power   56,641          +44.0     0      +7.1       0         0      n/a          r26
lp1    5d82e89+  low power, gates alone     58,759          +51.5     0      +8.1       0         0      n/a          r27
lp2    5d82e89+  recovery in tree stage     58,868          +37.8     0      +7.9       0         0      n/a          r27
lp3    5d82e89+  with SLVT to LVT swap      58,759          +15.0     0      +8.1       0         0      n/a          r27
lp3o   5d82e89+  low power own checks       58,759          n/a       n/a    n/a        n/a       n/a    n/a          r27
lp3s   2e0fb3c   low power sign-off, PASS   58,759          +16.0     0      +8.1       0         0      9,277.4      r27
lp3t   2e0fb3c   low power, power at TT     58,759          n/a       n/a    n/a        n/a       n/a    n/a          r27
ci16   5504386   CI, make test, PASS        n/a             n/a       n/a    n/a        n/a       n/a    n/a          r28
rel38  4ecf181   make signoff, stopped      n/a             n/a       n/a    n/a        n/a       n/a    n/a          r28
rel39  a74b4c7   make signoff, seven, PASS  58,759          +16.0     0      +8.1       0         0      9,277.4      r28
rel40  a74b4c7   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r28
rel41  a74b4c7   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r28
rel42  a74b4c7   low-leakage --release      46,737          +15.3     0      +7.9       0         0      7,395.9      r28
rel43  a74b4c7   1g2 release, frozen miss   47,357          +35.1     0      +6.9       0         0      7,433.5      r28
rel44  a74b4c7   1g2 --release, PASS        47,357          +35.1     0      +6.9       0         0      7,433.5      r28
rel45  a74b4c7   deep --release, PASS       56,622          +37.0     0      +8.7       0         0      9,122.4      r28
rel46  a74b4c7   1.2 --release, PASS        56,622          +37.0     0      +5.7       0         0      9,122.4      r28
rel47  a74b4c7   low power --release, PASS  58,759          +16.0     0      +8.1       0         0      9,277.4      r28
b0     634b5e9   budgets at 0.833 ns        n/a             -152.0    n/a    +11.3      n/a       n/a    n/a          r29
lg1    634b5e9+  1.2 GHz low power, layout  59,242          +5.7      0      +8.6       0         0      n/a          r30
lg1s   634b5e9+  its sign-off, slack FAIL   59,242          -2.0      -7.5   +8.6       0         0      9,421.6      r30
lg2    a49ebca   ECO setup margin 15 ps     59,242          +15.0     0      +8.6       0         0      n/a          r30
lg2s   6851999   its sign-off, PASS         59,242          +7.6      0      +8.6       0         0      9,421.7      r30
lg2t   6851999   power at TT                59,242          n/a       n/a    n/a        n/a       n/a    n/a          r30
lg2o   6851999   own checks, PASS           59,242          n/a       n/a    n/a        n/a       n/a    n/a          r30
ci17   6851999   CI, make test, PASS        n/a             n/a       n/a    n/a        n/a       n/a    n/a          r30
rel48  d716022   make signoff, eight, PASS  59,242          +7.6      0      +8.6       0         0      9,421.7      r31
rel49  d716022   1.0 --release, PASS        46,559          +58.5     0      +8.0       0         0      7,367.3      r31
rel50  d716022   1.1 --release, PASS        46,737          +58.5     0      +6.5       0         0      7,395.9      r31
rel51  d716022   low-leakage --release      46,737          +15.3     0      +7.9       0         0      7,395.9      r31
rel52  d716022   1g2 --release, PASS        47,357          +35.1     0      +6.9       0         0      7,433.5      r31
rel53  d716022   deep --release, PASS       56,622          +37.0     0      +8.7       0         0      9,122.4      r31
rel54  d716022   1.2 --release, PASS        56,622          +37.0     0      +5.7       0         0      9,122.4      r31
rel55  d716022   low power --release, PASS  58,759          +16.0     0      +8.1       0         0      9,277.4      r31
rel56  d716022   lp 1.2 GHz --release       59,242          +7.6      0      +8.6       0         0      9,421.7      r31
ma     295a52e   1.0 mended, to GDS         46,245          +49.5     0      +7.0       0         0      n/a          r32
mk     295a52e   1.1 ECO on ma              46,414          +49.4     0      +6.7       0         0      n/a          r32
ml     295a52e   low-leakage swap on mk     46,414          +15.0     0      +6.6       0         0      n/a          r32
mg1    295a52e   1g2 global route           n/a             n/a       n/a    n/a        1 edge    n/a    n/a          r32
mg2    295a52e+  1g2 M3 holdback 0.1        n/a             n/a       n/a    n/a        2 edges   n/a    n/a          r32
mg3    c627a4d+  1g2 corner band            n/a             n/a       n/a    n/a        1 edge    n/a    n/a          r32
mg4    c627a4d   1g2 M2 holdback 0.3        47,156          +40.9     0      +7.2       0         0      n/a          r32
mg5    035b9b3   1g2 notch edge guard       47,156          +40.9     0      +7.2       0         0      n/a          r32
md     295a52e   deep mended, to GDS        56,759          +64.0     0      +7.0       0         0      n/a          r32
mr     2d6711f   1.2 by the deep flow       56,601          +39.0     0      +6.9       0         0      n/a          r32
mp     295a52e   low power, to GDS          57,554          +15.0     0      +6.4       0         0      n/a          r32
mq     295a52e   lp 1.2 GHz, to GDS         59,106          +15.0     0      +0.9       0         0      n/a          r32
n1     2406acd   layouts, clean clone       n/a             n/a       n/a    n/a        0         0      n/a          r32
n1t    2406acd   1.0 sign-off, PASS         46,245          +50.0     0      +7.7       0         0      7,319.8      r32
n1k    2406acd   1.1 sign-off, PASS         46,414          +50.0     0      +6.6       0         0      7,347.9      r32
n1l    2406acd   ll sign-off, PASS          46,414          +15.1     0      +8.5       0         0      7,347.9      r32
n1g    035b9b3   1g2 sign-off, PASS         47,156          +41.0     0      +7.1       0         0      7,431.0      r32
n1d    2406acd   deep sign-off, PASS        56,759          +57.9     0      +7.1       0         0      9,140.5      r32
n1r    2406acd   1.2 sign-off, PASS         56,601          +39.7     0      +7.0       0         0      9,136.5      r32
n1p    2406acd   low power sign-off, PASS   57,554          +15.4     0      +6.4       0         0      9,191.7      r32
n1q    2406acd   lp 1.2 GHz sign-off, PASS  59,106          +15.3     0      +2.5       0         0      9,404.6      r32
n1o    035b9b3   own checks, eight, PASS    n/a             n/a       n/a    n/a        n/a       n/a    n/a          r32
n1gt   035b9b3   1g2 power at TT            47,156          n/a       n/a    n/a        n/a       n/a    n/a          r32
n1dt   2406acd   deep power at TT           56,759          n/a       n/a    n/a        n/a       n/a    n/a          r32
n1rt   2406acd   1.2 power at TT            56,601          n/a       n/a    n/a        n/a       n/a    n/a          r32
n1pt   2406acd   low power, power at TT     57,554          n/a       n/a    n/a        n/a       n/a    n/a          r32
n1qt   2406acd   lp 1.2 GHz power at TT     59,106          n/a       n/a    n/a        n/a       n/a    n/a          r32
ci19   035b9b3   CI, make test, PASS        n/a             n/a       n/a    n/a        n/a       n/a    n/a          r32
ci20   c0470d0   CI, make test, PASS        n/a             n/a       n/a    n/a        n/a       n/a    n/a          r32
n2     c0470d0   make signoff, eight, PASS  n/a             n/a       n/a    n/a        0         0      n/a          r32
=====  ========  =========================  ==============  ========  =====  =========  ========  =====  ===========  ======

Rows starting with k are of the ECO level tka_result_key (revision 1.1),
and rows b1 and v1 to v5 of the low-leakage level tka_low_leakage, whose
rows rel9 and rel12 give that level's figures. A commit with a + marks a run of
scripts not yet committed on top of it, as record r16 describes. Rows v3 and
v5 give the flow's own final report, whose hold and setup at the swap's
guard round to +15.0 ps.
Rows starting with g are of the 1.2 GHz speed grade tka_1g2, timed against
its 0.833 ns clock, and so is row rel13, which signed off all four levels. Row g1l gives sign-off's slack check on that layout, and
g2l the flow's final report.
Rows starting with d are of the deep key-buffer derivative tka_deep_buffer,
and so are rows rel18 and rel24, which signed off all five levels.
Rows starting with sc are of the same level with spare cells, but for sc2n,
laid out by the same flow with the spare stage off, and sc1, release 1.0
rebuilt from that flow. Row sc2 gives the flow's final report and row sc2s
sign-off's slack, electrical, placement and logic checks, without routing,
DRC and LVS.
Row sc5s is the full sign-off of that layout, and sc5t its power at TT.
Rows starting with rl are of revision 1.2, level tka_read_limit, a metal-only
change on that layout: rl0a to rl0c on a scratch copy of it (the same DEF),
rl1 the level's layout from the flow's reports, rl1o its own checks, rl1l the
latency testbench at 500 cycles with LIMIT 1 and 2, rl1s its full sign-off and
rl1t its power at TT. Row rl0a's hold is the shift mode's. Rows rel30 and
rel31 are make signoff over all six levels and give revision 1.2's figures.
Rows starting with lp are of the low-power layout of revision 1.2, level
tka_low_power, and lpc1 is its control, revision 1.2 laid out by the same
flow without the level's patch. Rows lpc1 to lp3 give the flow's final
report and were judged by sign-off's power check (record r27 gives the
power); lp2's change to the flow was taken out again. Row lp3s is the full
sign-off of lp3's layout, lp3o its own checks and lp3t its power at TT.
Row rel39 is make signoff over all seven levels and gives the low-power
layout's figures; rel40 to rel47 are the release runs of 1.6, of which rel43
started before its frozen table's start DEF was built.
Rows b0 and lg1 to lg2o are of the 1.2 GHz speed grade of the low-power
layout, level tka_low_power_1g2, timed against its 0.833 ns clock. Row b0
times the low-power layout's routed database with the level's constraints,
before the level's RTL existed; its setup is the worst internal path and its
hold the worst port group's. Rows lg1 and lg2 give the flow's final report,
lg1s and lg2s the full sign-off of each, lg2o its own checks and lg2t its
power at TT.
Row rel48 is make signoff over all eight levels and gives the speed grade's
figures; rel49 to rel56 are the release runs of 1.7.
Rows ma to mq are the development layouts after the register block's mend,
mg1 to mg5 the speed grade's passes through global routing; n1 built the
eight layouts on a clean clone, n1t to n1q are each level's full sign-off
with --record, n1o the own checks of make signoff on them, the rows ending
in t their power at TT, ci19 and ci20 CI on 035b9b3 and c0470d0, and n2
make signoff on c0470d0 over the built layouts.
Rows t1 and e1 to e3 give the flow's own final report; t1 still timed the
router's own extraction, and from e1 on the flow times the extraction that
sign-off uses. The ECO rows give the figures after the ECO stage.

The synthesis slacks are the timer's report before placement, where the
high-fanout nets are still unbuffered; synthesis's own layout estimate met
the clock in s2. Placement slack is with ideal clocks.

Records:

- r01_first_synthesis.rst: the first synthesis, an AXI handshake into an adder chain, and the choice of 32 lanes
- r02_round8_sort_latency.rst: the second group of round 8 waiting 49 cycles for a run register
- r03_first_placement.rst: the hold buffer bands filled by legalization
- r04_first_route.rst: 70 router markers at the result pins on the notch edge
- r05_first_signoff.rst: the first whole sign-off runs
- r06_surviving_mutants.rst: three surviving mutants and the tests that catch them
- r07_own_checks.rst: each of the project's own checks seen to fail on a broken input
- r08_timing_correlation.rst: the flow's setup and hold after routing against sign-off's, and the extraction that parted them
- r09_eco_stage.rst: the post-route ECO stage mending hold, setup, slew and load
- r10_clean_signoff.rst: make signoff from a clean checkout with the ECO stage and the new own checks
- r11_release_1_0.rst: the release runs of 1.0 and the check of the hand-off constraints
- r12_result_key_eco.rst: revision 1.1 built as an ECO on the routed layout of 1.0, and its undecided equivalence
- r13_release_1_1.rst: the release runs of 1.1, with 1.0 signed off again and 1.1 open on equivalence
- r14_netlist_of_record.rst: revision 1.1 proved against its netlist of record, and signed off
- r15_release_1_1_1.rst: the release runs of 1.1.1, with both levels signed off on release 1.1's layouts
- r16_low_leakage_swap.rst: the baseline and the five passes of the threshold-voltage swap on revision 1.1's layout
- r17_release_1_2.rst: the release runs of 1.2, with all three levels signed off
- r18_speed_grade_synthesis.rst: synthesis of the 1.2 GHz speed grade within its area budget
- r19_speed_grade_layout.rst: layout and sign-off of the 1.2 GHz speed grade
- r20_release_1_3.rst: the release runs of 1.3, with all four levels signed off
- r21_deep_buffer.rst: the deep key-buffer derivative from its first synthesis and outline to its full sign-off, with the latency of three run registers
- r22_release_1_4.rst: the release runs of 1.4, with all five levels signed off, after a first candidate whose derivative's design description named release 1.0's constraints
- r23_spare_cells.rst: the spare cell grid of the deep key-buffer derivative, how sign-off takes the spares, and the spare report and scan rule seen to fail
- r24_read_limit.rst: revision 1.2 as a metal-only change on the derivative's spare cells, its passes, masks and sign-off, and the derivative's sign-off with spares
- r25_release_1_5.rst: the release runs of 1.5, with all six levels signed off, after a first candidate that ran the machine out of memory with six sign-off runs side by side
- r26_low_power_control.rst: revision 1.2 laid out as the control of the low-power level, its power by SRAM, clock gate and unit, and the goals taken from it
- r27_low_power.rst: the low-power layout's three passes, the bank enables' slack after the clock tree, and its sign-off
- r28_release_1_6.rst: the release runs of 1.6, with all seven levels signed off, after a first candidate whose views named an older commit
- r29_low_power_1g2_budgets.rst: the port and gate-enable budgets of the low-power layout's speed grade at 0.833 ns, read on the low-power layout
- r30_low_power_1g2.rst: the speed grade's two layouts, the AXI inputs that sign-off read worse than the flow, and its sign-off and power by group
- r31_release_1_7.rst: the release runs of 1.7, with all eight levels signed off
- r32_status_snapshot.rst: the status snapshot kept through a main reset, its test before and after, every level laid out again, revision 1.2 by the derivative's flow, the speed grade's corner and notch-edge fixes, and the eight sign-offs
