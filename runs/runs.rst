Runs
====

Each row is one run of the flow. Slack is at the slow corner with the
functional constraints; before the clock tree it uses ideal clocks and
placement parasitics. Area is the standard-cell area that the placer reports
for the core, macros excluded. A dash means the run stopped before that
figure existed.

=== ======= ========================== ======== ======== ======== ======== ===== ============
No  Commit  Stage reached              WNS (ns) TNS (ns) Hold     Overflow DRC   Area (um2)
=== ======= ========================== ======== ======== ======== ======== ===== ============
1   e886b85 synthesis at 1, 2, 3 lanes -        -        -        -        -     644,907
2   e886b85 detailed placement         -0.654   -4.253   -0.671   -        -     800,465
3   3984431 detailed placement         0.000    0.000    -0.650   -        -     795,965
4   3984431 global routing (stopped)   -        -        -        9,632    -     not recorded
5   758dfa4 GDS, whole sign-off        0.306    0.000    0.047    0        0     847,771
6   01ee28b tree (stopped: latch pin)  -        -        -        -        -     -
7   01ee28b tree (stopped: status)     -        -        -        -        -     -
8   01ee28b tree (stopped: pin line)   -        -        -        -        -     -
9   01ee28b tree (stopped: column)     -        -        -        -        -     -
10  01ee28b tree (stopped: leaf)       -        -        -        -        -     -
11  01ee28b tree (stopped: axi root)   -        -        -        -        -     -
12  01ee28b tree, gates of 8           0.565    0.000    0.124    -        -     -
13  01ee28b tree (stopped: chain)      -        -        -        -        -     -
14  01ee28b tree (stopped: centre)     -        -        -        -        -     -
15  01ee28b tree (stopped: 9 spines)   -        -        -        -        -     -
16  01ee28b tree (stopped: 9 spines)   -        -        -        -        -     -
17  01ee28b tree                       0.694    0.000    0.124    -        -     -
18  01ee28b GDS (stopped by hand)      -        -        -        -        -     -
19  20759f5 GDS, 4,781 router faults   -        -        -        -        4,781 -
20  20759f5 GDS, ECO                   0.778    0.000    0.097    0        6     -
21  20759f5 tree (stopped: pin line)   -        -        -        -        -     -
22  20759f5 GDS, sign-off slack        0.571    0.000    0.054    0        0     -
23  20759f5 GDS, sign-off slack        0.686    0.000    0.046    0        0     -
24  20759f5 GDS, sign-off slack        0.686    0.000    0.084    0        0     -
25  806b451 GDS, whole sign-off        0.686    0.000    0.084    0        0     888,100
26  806b451 kit's extra DRC rules      -        -        -        -        0     -
27  7810d8b clean checkout, sign-off   0.686    0.000    0.084    0        0     888,100
28  7810d8b release sign-off           0.686    0.000    0.084    0        0     888,100
29  3cd12e1 change 1, router's layers  0.742    0.000    0.141    0        0     888,100
30  3cd12e1 change 1, range after      0.742    0.000    0.141    0        0     888,100
31  3cd12e1 change 1, range before     0.742    0.000    0.141    0        0     888,100
32  3cd12e1 change 1, per-net range    0.742    0.000    0.141    0        0     888,100
33  3cd12e1 change 1, path tables      0.742    0.000    0.141    0        0     888,100
34  05103f2 change 1 views (stopped)   -        -        -        -        -     -
35  3cd12e1 change 1, wire kept, M3    0.742    0.000    0.141    0        0     888,100
36  3cd12e1 change 1, wire kept, M4    0.742    0.000    0.141    0        0     888,100
37  3cd12e1 change 1 frozen (failed)   -        -        -        -        -     -
38  05103f2 change 1, layout checks    0.686    0.000    0.084    0        0     888,100
39  1ef4014 change 1, whole sign-off   0.686    0.000    0.084    0        0     888,100
40  05103f2 change 1, extra DRC rules  -        -        -        -        0     -
41  a9a87cb clean checkout, both       0.686    0.000    0.084    0        0     888,100
42  12e58fe change 1, release sign-off 0.686    0.000    0.084    0        0     888,100
43  20be5ad release 1.1 power, window  0.686    0.000    0.084    0        0     888,100
44  e485bda attempt 1: gates packed    0.534    0.000    0.075    186      0     876,110
45  e485bda attempt 1b: load rule      0.608    0.000    0.077    158      0     875,078
46  e485bda attempt 2: shared lanes    0.572    0.000    0.058    81       0     853,389
47  e485bda attempt 2b: leaf span      0.568    0.000    0.082    97       0     856,379
48  e485bda attempt 3: spines, no east 0.638    0.000    0.073    90       0     853,137
49  db5240d whole sign-off (antenna)   0.638    0.000    0.073    90       0     853,137
50  ce849b4 attempt 3 with leaf drops  0.555    0.000    0.069    78       0     853,008
51  6171b9d whole sign-off, record      0.555    0.000    0.069    78       0     853,008
52  9e8b585 clean checkout, sign-off   0.555    0.000    0.069    78       0     853,008
53  a186196 release sign-off           0.555    0.000    0.069    78       0     853,008
54  a186196 kit's extra DRC rules    -        -        -        -        0     -
55  99a9a05 2.0 layout at 135 MHz      -0.801   -41.620  0.069    -        -     853,008
56  99a9a05 2.0 layout at 117.5 MHz    0.555    0.000    0.069    -        -     853,008
57  99a9a05 attempt 1: margin 0.05     0.064    0.000    0.084    not kept 0     not recorded
58  99a9a05 attempt 2: margin 0.20     0.122    0.000    0.076    147      0     not recorded
59  837dbb5 attempt 3: margin 0.30     0.252    0.000    0.073    145      0     863,130
60  837dbb5 whole sign-off 135, record 0.252    0.000    0.073    145      0     863,130
61  837dbb5 whole sign-off 117.5, rec. 1.355    0.000    0.073    145      0     863,130
62  814161d clean checkout, sign-off   0.252    0.000    0.073    145      0     863,130
63  3cfa8e1 release sign-off, 135 MHz  0.252    0.000    0.073    145      0     863,130
64  3cfa8e1 release sign-off, 117.5    1.355    0.000    0.073    145      0     863,130
65  837dbb5 kit's extra DRC rules      -        -        -        -        0     -
66  4fabf70 compact east, floorplan    -        -        -        -        -     -
67  4fabf70 east (stopped: stamp)      -        -        -        -        -     -
68  4fabf70 split (stopped: rows)      -        -        -        -        -     -
69  4fabf70 east, probe                -0.228   -110.153 -0.685   2,694    -     778,332
70  4fabf70 split, probe               -0.222   -108.273 -0.702   150      -     782,645
71  4fabf70 4:1, detailed placement    -0.218   -108.397 -0.651   -        -     778,093
72  4fabf70 tree (stopped: expression) -        -        -        -        -     -
73  4fabf70 tree (stopped: bank list)  -        -        -        -        -     -
74  4fabf70 tree (stopped: mux row)    -        -        -        -        -     -
75  4fabf70 tree (stopped: mux row)    -        -        -        -        -     -
76  4fabf70 tree (stopped: mux row)    -        -        -        -        -     -
77  4fabf70 tree (stopped: leaf drop)  -        -        -        -        -     -
78  4fabf70 split, tree                0.232    0.000    0.274    -        -     851,411
79  4fabf70 spares (stopped: band)     -        -        -        -        -     -
80  4fabf70 spares (stopped: band)     -        -        -        -        -     -
81  4fabf70 split, global routing      0.142    0.000    0.320    292      -     862,185
82  4fabf70 channels across, GDS       0.300    0.000    0.142    28       0     868,332
83  4fabf70 chain of 2, GDS            0.298    0.000    0.140    16       0     866,550
84  4fabf70 4:1, GDS, byte for byte    0.317    0.000    0.141    145      0     863,128
85  f823b06 chain of 4, GDS            0.304    0.000    0.144    no rec.  0     866,870
86  a56e2ef compact sign-off, record   0.219    0.000    0.121    -        520   866,870
87  a56e2ef rows 5.22 um apart, GDS    0.296    0.000    0.141    27       0     869,201
88  a4c45a7 compact sign-off, record   0.235    0.000    0.110    27       0     869,200
89  a4c45a7 extra DRC (stopped)        -        -        -        -        -     -
90  a4c45a7 extra DRC (stopped)        -        -        -        -        -     -
91  692408e strip 200 um (stopped)     -        -        -        -        -     -
92  692408e strip 230 um, GDS          0.288    0.000    0.139    6        0     865,181
93  692408e split trial, probe         -0.219   -108.562 -        20       -     -
94  d37c34b strip, chain of 5, GDS     0.310    0.000    0.137    4        0     863,749
95  d37c34b strip, probe               -0.223   -108.190 -        2        -     778,077
96  d37c34b compact sign-off, record   0.183    0.000    0.131    4        0     863,749
97  d09ef7c compact GDS, same DEF      0.310    0.000    0.137    4        0     863,749
98  d37c34b kit's extra DRC rules      -        -        -        -        0     -
99  f23f956 clean checkout, both       0.183    0.000    0.073    -        0     -
100 b7d6569 release sign-off, 135 MHz  0.252    0.000    0.073    145      0     863,128
101 b7d6569 release sign-off, 117.5    1.355    0.000    0.073    145      0     863,128
102 b7d6569 release sign-off, compact  0.183    0.000    0.131    4        0     863,749
103 d537997 derivative synthesis         -        -        -        -        -     607,927
104 d537997 ends placement (stopped)   -        -        -        -        -     -
105 d537997 row placement (stopped)    -        -        -        -        -     -
106 d537997 row placement (stopped)    -        -        -        -        -     -
107 d537997 row detailed placement     -1.149   -294.254 -0.635   -        -     736,849
108 d537997 ends detailed placement    -1.152   -298.989 -        -        -     not recorded
109 d537997 row placement probe        -1.149   -294.254 -        9        -     -
110 d537997 ends probe (stopped)       -        -        -        -        -     -
111 d537997 ends placement probe       -1.152   -298.989 -        61       -     -
112 d537997 row probe, reads aside     -0.371   -1.802   -        3        -     -
113 d537997 ends probe, reads aside    -0.640   -6.516   -        60       -     -
114 d537997 tree (stopped: axi line)   -        -        -        -        -     -
115 d537997 tree (stopped: axi line)   -        -        -        -        -     -
116 d537997 tree (stopped: axi line)   -        -        -        -        -     -
117 d537997 tree, 5 chain stages       -0.232   -28.437  0.150    -        -     794,413
118 d537997 GDS, 6 chain stages        0.016    0.000    0.106    13       0     811,635
119 d537997 GDS, 8 chain stages        0.092    0.000    0.142    8        0     816,668
120 d537997 sign-off slack, row 119    0.023    0.000    0.098    -        -     -
121 d537997 fill margin, row 119       -0.085   -        0.403    -        -     -
122 d537997 GDS, 9 stages, delays off  0.277    0.000    0.141    10       0     813,867
123 d537997 sign-off slack, row 122    0.146    0.000    0.094    -        -     -
124 241bdf2 GDS, repair margins 0.45   0.284    0.000    0.140    9        0     814,152
125 241bdf2 sign-off slack, row 124    0.160    0.000    0.094    -        -     -
126 241bdf2 fill margin, row 124       0.040    -        0.397    -        -     -
127 241bdf2 4:1 GDS, same DEF          0.305    0.000    0.073    145      0     863,128
128 241bdf2 compact GDS, same DEF      0.310    0.000    0.137    4        0     863,749
129 7d13a84 whole sign-off, 1024x64    0.160    0.000    0.094    9        0     814,152
130 d537997 release sign-off, 135 MHz  0.252    0.000    0.073    145      0     863,128
131 d537997 release sign-off, 117.5    1.355    0.000    0.073    145      0     863,128
132 d537997 release sign-off, compact  0.183    0.000    0.131    4        0     863,749
133 427ced2 kit's extra DRC, 1024x64    -        -        -        -        0     -
134 ed249cf clean checkout, three      0.160    0.000    0.073    -        0     -
135 21687fc 1024x64 GDS, same DEF      0.284    0.000    0.140    9        0     814,152
136 21687fc 4:1 GDS, same DEF          0.317    0.000    0.141    145      0     863,128
137 21687fc compact GDS, same DEF      0.310    0.000    0.137    4        0     863,749
138 21687fc release sign-off, 1024x64  0.160    0.000    0.094    9        0     814,152
139 21687fc release sign-off, 135 MHz  0.252    0.000    0.073    145      0     863,128
140 21687fc release sign-off, 117.5    1.355    0.000    0.073    145      0     863,128
141 21687fc release sign-off, compact  0.183    0.000    0.131    4        0     863,749
142 tree    GDS, 4:1, test in channel  0.116    0.000    0.142    689      0     -
143 tree    clock tree, derivatives    0.019    0.000    0.150    -        -     -
144 tree    GDS, 4:1, banks in pairs   0.291    0.000    0.142    689      0     -
145 tree    GDS, memory derivative     0.317    0.000    0.142    18       0     -
146 tree    GDS, compact               0.235    0.000    0.144    17       0     -
147 tree    sign-off slack, 1024x64    0.182    0.000    0.127    18       0     -
148 tree    spares (stopped: band)     -        -        -        -        -     -
149 tree    groute, test south         0.220    0.000    0.284    473      -     -
150 tree    groute, test claims first  0.020    0.000    0.269    386      -     -
151 tree    GDS, 4:1, claim order      0.261    0.000    0.130    182      0     -
152 tree    GDS, 1024x64 and compact   0.319    0.000    0.142    25       0     -
153 tree    sign-off slack, 135 MHz    0.201    0.000    0.084    182      0     -
154 tree    sign-off, derivatives      0.186    0.000    0.124    25       0     -
155 tree    GDS, 4:1, new netlist      0.131    0.000    0.140    460      0     -
156 5058e9e GDS, 4:1, centre held      0.293    0.000    0.140    153      0     880,810
157 5058e9e GDS, compact               0.243    0.000    0.141    2        0     -
158 5058e9e GDS, memory derivative     0.069    0.000    0.150    29       0     -
159 5058e9e sign-off slack, 135 MHz    0.208    0.000    0.066    153      0     -
160 5058e9e sign-off, derivatives      0.150    0.000    0.096    29       0     -
161 tree    groute, 1024x64, centre    0.018    0.000    0.432    81       -     -
162 5058e9e fill margin, 3 layouts     0.108    0.000    0.141    -        -     -
163 tree    ECO sizing for fill, 4:1   0.280    0.000    0.140    153      0     -
164 2bb9776 CI, clean clone            -        -        -        -        -     -
165 2785a7f power in test, 3 layouts   -        -        -        -        -     -
166 2785a7f clean checkout (stopped)   0.208    0.000    0.066    153      0     880,810
167 c600959 sign-off, record, 135 MHz  0.208    0.000    0.066    153      0     880,810
168 c600959 sign-off, record, 117.5    1.357    0.000    0.066    153      0     880,810
169 c600959 sign-off, record, compact  0.188    0.000    0.096    2        0     874,348
170 c600959 sign-off, record, 1024x64  0.151    0.000    0.110    29       0     833,350
171 tree    place, 1024x64 (stopped)   -        -        -        -        -     -
172 tree    groute, 1024x64, inputs    0.043    0.000    0.052    39       -     -
173 tree    groute, 1024x64, route aim 0.002    0.000    0.096    29       -     -
174 tree    place, 1024x64 (stopped)   -        -        -        -        -     -
175 tree    groute, 1024x64, ports in  -0.003   -0.003   0.108    250      -     -
176 tree    groute, 1024x64, dens 0.50 0.008    0.000    0.103    30       -     -
177 d17ae19 clean checkout, signoff    0.151    0.000    0.066    153      0     880,810
178 d17ae19 kit's extra DRC rules, 4:1 -        -        -        -        0     -
179 f740364 release, 135 MHz (stopped) -        -        -        -        -     -
180 d17ae19 kit's extra DRC, compact   -        -        -        -        0     -
181 d17ae19 kit's extra DRC, 1024x64   -        -        -        -        0     -
182 f740364 release, 135 MHz           0.208    0.000    0.066    -        0     880,810
183 f740364 release, 117.5 MHz         1.357    0.000    0.066    -        0     880,810
184 f740364 release, compact           0.188    0.000    0.096    -        0     874,348
185 f740364 release, 1024x64           0.151    0.000    0.110    -        0     833,350
186 e0beb40 CI, clean clone            -        -        -        -        -     -
187 5f83e97 CI, clean clone            -        -        -        -        -     -
188 c3def1d GDS, 4:1, as released       -        -        -        -        -     -
189 tree    sign-off slack, 4:1        0.183    0.000    0.073    -        -     -
190 tree    sign-off slack, compact    0.194    0.000    0.132    -        -     -
191 tree    sign-off slack, 1024x64    0.164    0.000    0.124    -        -     -
192 tree    place, 4:1 (stopped)       -        -        -        -        -     -
193 tree    GDS, compact, 4 threads    -        -        -        -        -     -
194 tree    sign-off slack, 4:1, east  0.142    0.000    0.097    -        -     -
195 tree    GDS, 1024x64, mixed thr    -        -        -        -        -     -
196 tree    sign-off slack, 4:1, all   0.091    0.000    0.099    -        -     -
197 tree    GDS, 1024x64, 9 stages     -        -        -        -        -     -
198 tree    GDS, compact               -        -        -        -        -     -
199 tree    sign-off slack, 4:1, 0.40  0.241    0.000    0.100    44       0     -
200 tree    tree, 1024x64 (stopped)    -        -        -        -        -     -
201 tree    sign-off slack, compact    0.261    0.000    0.132    6        0     -
202 tree    sign-off slack, 1024x64    0.193    0.000    0.124    9        0     -
203 c3def1d groute, 4:1, release 6.0   -        -        -        153      -     -
204 5c198bf function checks, two lists -        -        -        -        -     -
205 5c198bf clean checkout, signoff    0.193    0.000    0.100    44       0     879,625
206 5c198bf sign-off, record, compact  0.261    0.000    0.132    6        0     881,673
207 5c198bf power in test, 3 layouts   -        -        -        -        -     -
208 5c198bf CI, clean clone            -        -        -        -        -     -
=== ======= ========================== ======== ======== ======== ======== ===== ============

Rows 1 to 3 use the flow's own timing. Row 5 gives the sign-off command's
slack on the extracted layout, worst over both modes and all corners.

Rows 6 to 18 ran the new tree stage on the working tree that became commit
01ee28b, rows 19 to 24 the flow that became 20759f5. Rows 12 and 17 give the
flow's slack on estimated wires after the tree, and row 20 its slack after the
ECO stage. Rows 22 to 24 give the sign-off command's slack, electrical and
clock checks (``--only slack,electrical,clocks``): row 22 failed the clock
transition limit at the typical corner (12 pins at 157 ps, limit 150 ps), row
23 two data slews at the slow corner (1.085 ns, limit 1.0 ns), and row 24
passed. The stopped runs are described in the clock trunk record. Rows 26 to
28 are described in the release record.

Rows 29 to 37 ran the change 1 script in trial folders and give the flow's
slack on the extracted layout. Rows 38 and 39 give the sign-off command's
figures. The change 1 record describes rows 29 to 42.

Row 43 measured the power of release 1.1 in the running window. Rows 44 to 48
and 50 ran in trial folders on the working tree, with the flow of the commit
named and the RTL of 75fa988 (rows 44 and 45) or e9480b9 (the rest). They give
the sign-off command's slack (``--only power,slack,electrical,clocks``), and
the power record gives their power. The overflow is what global routing left
after its repair passes, which detailed routing cleared in every run. Row 49
was stopped after the antenna check failed on two spine nets (ratios 290 and
213, limit 200), and row 50 is its fix. Row 51 is the whole sign-off with
``--record`` on the release layout, and row 52 ``make signoff`` from a clean
checkout, which rebuilt the same DEF, row 53 the release run
(``--release``) and row 54 the kit's extra DRC rules on the release GDS. The
power record describes rows 43 to 54.

Rows 55 and 56 timed release 2.0's routed layout (tag v2.0) with the
constraints by speed grade (``--only timing``). Rows 57 to 59 synthesized and
laid out the release 2.0 RTL with the 135 MHz constraints in trial folders,
row 58 on the working tree of 99a9a05 with a setup margin of 0.20 ns, and give
the sign-off command's slack at 135 MHz (``--only slack,electrical``). Row
57's overflow was lost when its folder's routing was started again. Row 59
equals the release layout byte for byte. Rows 60 and 61 are the whole
sign-off with ``--record`` of each grade's configuration on the release
layout. Row 62 is ``make signoff`` from a clean checkout, which rebuilt the
same DEF and passed both configurations and every own check, and rows 63 and
64 are the release runs (``--release``) of the two configurations, and row 65
the kit's extra DRC rules on the release GDS. The speed grade record describes
rows 55 to 65.

Rows 66 to 98 lay out the compact derivative in ``build/flow_compact`` (trial
folders for rows 70 and 93, at 4 threads) and rebuild the 4:1 layout from the
shared scripts. Rows 69, 70, 93 and 95 are ``make placement-probe``, whose
overflow is a global route of the detailed placement. Rows 67 and 68 stopped
on a synthesis stamp written by two runs at once and on a placement guide that
left no free rows, rows 72 to 80 on errors in the new tree and spare code, and
rows 89 to 91 by hand when their layouts were replaced. Rows 71 and 84 rebuilt
the 4:1 layout, whose DEF equals release 3.0's byte for byte. Rows 86, 88 and
96 are whole sign-offs of the compact configuration with ``--record``: row 86
failed DRC rule NW.b1, and rows 88 and 96 passed. Row 97 rebuilt the compact
layout after a settings change that moved no cell, with the same DEF, and row
98 ran the kit's extra DRC rules on its GDS. Row 99 is ``make signoff`` from a
clean checkout with an empty ``HOME``, which built both layouts to the same DEF
files and passed all three configurations and every own check in 49 min 42 s;
its slack and hold are the lowest of the three configurations, setup the compact
layout's and hold the 4:1 layout's. Rows 100 to 102 are the release runs (``--release``) of the three
configurations on the working tree of b7d6569, each with ``31 passed``. The
compact derivative's record describes rows 66 to 102.

Rows 103 to 129 lay out the memory derivative in ``build/flow_1024x64`` (the
end-column arrangement in a trial folder at 4 threads) and rebuild both
released layouts from the shared scripts. Rows 104 to 106 stopped on placement
guides that left no free rows and on a synthesis stamp written by two runs at
once, row 110 on the same stamp, and rows 114 to 116 on clock lines of the new
tree that met other lines in the lowest rows of the trunk's strip. Rows 109,
111, 112 and 113 are ``make placement-probe``, whose overflow is a global route
of the detailed placement, rows 112 and 113 with the SRAM reads left out of the
slack. Rows 118, 119, 122 and 124 ran to GDS with the registers' delay chain at
6, 8 and 9 stages, the last two with delay cells taken off late paths in the
ECO and row 124 with higher repair margins. Rows 120, 123 and 125 are the
sign-off command's slack (``--only slack,electrical``), and rows 121 and 126
``make 1024x64-fill-margin``, whose slack includes the chip's fill. Rows 127
and 128 rebuilt the 4:1 and compact layouts after the shared scripts changed,
and both DEF files equal release 4.0's byte for byte. Row 129 is the whole
sign-off of the derivative's configuration with ``--record``, on the layout of
a932f57, with ``30 passed``. Rows 130 to 132 are the release runs
(``--release``) of the three released configurations on release 4.0's layouts,
at the start of this work, each with ``31 passed``. Row 133 ran the kit's
extra DRC rules on the derivative's GDS (862 rules, no marker, 52 min). The
memory derivative's record describes rows 103 to 133.

Row 134 is ``make signoff`` from a clean checkout of ed249cf with an empty
``HOME``: it built the three layouts to the same DEF files and passed all four
configurations, the 14 shared own checks and the 8 own checks of each layout in
80 min 6 s; its slack and hold are the lowest of the four configurations.
Rows 135 to 137 rebuilt the three layouts from committed files on a new
machine, at 8 threads, to GDS and views (``make LAYOUT=NAME FLOW/final.gds
views``), in 4 min, 3 min 31 s and 3 min 29 s; each DEF equals the one of row
134 byte for byte (1024x64 44b9d508, 4:1 3f04d5a4, compact b2165cca). Their
slack and hold are the flow's final report on that layout. Rows 138 to 141 are
release 5.0's release runs (``signoff run --release``, each with its own
``--out``) of the four configurations on those layouts and the working tree of
21687fc, one at a time at 8 threads, in 26 min 28 s, 27 min 40 s, 22 min 29 s
and 25 min 41 s, each with ``31 passed``; their slack, hold and area are the
sign-off command's.

Rows 142 to 187 are release 6.0, the memory self-test on every layout. Rows
marked ``tree`` ran on working trees between commits, with the change that
their stage names; the record of the revision gives each. Their slack and hold
are the flow's final report, or the sign-off command's where the stage says
sign-off, and a row on derivatives gives the lower of the two layouts' figures.
Row 164 is ``.ci/run`` on a clean clone of 2bb9776 with an empty ``HOME``
(``ci: 33 passed, 0 failed`` in 17 min 12 s). Row 165 is ``make power-test``
on each layout, 463 to 550 s of simulation each. Row 166 is ``make signoff``
from a clean checkout of 2785a7f with an empty ``HOME``: the 18 shared own
checks passed, the 4:1 layout's DEF equalled row 156's byte for byte
(f73fd59e), and ``dorado_bf_135`` failed only ``record``, whose figures were
still release 5.0's, so the run was stopped after 66 min. Rows 167 to 170 are
``signoff run --record`` of the four configurations on the layouts of
c600959, one at a time at 8 threads, each about 27 min, each ``SIGNOFF
PASS`` with 30 checks passed.

Rows 171 to 176 are attempts at the memory derivative's global-route
overflow, on trial folders of the working tree after d17ae19 with the
committed netlist, at 8 threads; none was kept, and the record of the
revision gives each change. Their slack and hold are the flow's report after
global routing. Row 171 held each macro's input registers at their pins and
stopped in placement, since bank 3's ran past the core's east edge; row 172
is the same with the registers pulled back from the edge. Row 173 asked the
placer for its routability aim with the ports left out of its model, which
turns that aim off, and equalled row 160. Row 174 put the ports in the model
with the timing and routability aims, and stopped at the scan stitch, on a
port buffer. Row 175 took the routability aim alone, row 176 a placement
density of 0.50.

Row 177 is ``make signoff`` from a clean checkout of d17ae19 with an empty
``HOME``, at 8 threads, in 122 min 30 s: the 18 shared own checks passed, the
three layouts were built to the DEF files of rows 167 to 170 byte for byte
(4:1 f73fd59e, compact c738f2a8, memory derivative 09f7afc9), each of the four
configurations gave ``SIGNOFF PASS`` with 30 checks passed, and the 12 own
checks of each layout passed. Its slack and hold are the lowest of the four
configurations (the memory derivative's setup, the 4:1 layout's hold), its
overflow and area the 4:1 layout's. Row 178 is the kit's extra DRC rules on
the 4:1 layout's GDS (``signoff run --only drc`` with a copy of the 135 MHz
configuration that sets ``extra_rules = true``, at 4 threads beside row 177):
862 rules and no marker in 103 min. That GDS equals the clean checkout's but
for the time stamps in its header.

Row 179 started the release run of ``dorado_bf_135`` in that clean checkout,
advanced to f740364, and was stopped after half a minute, since a checkout
with no locked files beside it reports the lock check as not applicable.
Rows 180 and 181 are the kit's extra DRC rules on the compact layout's and the
memory derivative's GDS, as row 178: 862 rules and no marker in each, in 41
and 83 min. Rows 182 to 185 are release 6.0's release runs (``signoff run
--release``, each with its own ``--out``, one at a time at 8 threads, with an
empty ``HOME``) in the project's folder on the working tree of f740364, whose
layouts and views equal the clean checkout's (DEF files and netlists byte for
byte, GDS files but for their time stamps). They took 24 min 43 s,
24 min 12 s, 24 min 5 s and 23 min 56 s, each
with ``31 passed``; their slack, hold and area are the sign-off command's.
Rows 186 and 187 are ``.ci/run`` on clean clones with an empty ``HOME``, of
e0beb40 (``ci: 33 passed, 0 failed`` in 17 min 54 s) and of 5f83e97, after the
release commit (the same in 16 min 1 s).

Rows 188 to 208 are the revision after release 6.0 (record
``014_commit_pending.rst``): COMMIT_PENDING after a core reset and the grade's
0.4 ns clock transition limit. All ran at 8 threads unless stated. Row 188
rebuilt the 4:1 layout from c3def1d to the DEF of row 182 (f73fd59e). Rows 189
to 191 are the three layouts with the register block's change, timed with
``signoff run --only slack,electrical``; on the 4:1 layout the sign-off
extraction gave the SRAM branch's last tap 0.623 ns. Rows 192, 193 and 195 are
layouts that a check target rebuilt with ``THREADS=4`` (the 4:1 one stopped in
placement, the memory derivative's beside an 8-thread run of its own); none
was kept. Row 194 drove the two east taps from a repeater: 0.297 ns worst
clock pin, but SRAM leads of 0.940 to 1.229 ns, over the 1.2 ns bound. Row 196
put every tap behind the repeater: leads of 0.835 to 0.871 ns, and the chip's
fill left -0.018 ns of setup (``make fill-margin``). Row 197 is the memory
derivative with that branch and nine stages, whose leads of 1.60 to 1.63 ns
missed its 1.72 ns bound, and row 198 the compact layout after the grade's
comment changed. Row 199 repaired setup to 0.40 and 0.45 ns: 0.0945 ns with
the fill, 0.300 ns worst clock pin. Row 200 stopped in the tree, where a
sixteenth ``axi_clk`` stage's line met the trunk. Rows 201 and 202 are the
compact layout and the memory derivative (eleven stages) with those margins.
Row 203 is release 6.0's 4:1 layout rebuilt to global routing from c3def1d,
whose overflow (153) counts the same router message as the revision's rows.
Row 204 is the sign-off command's function checks (lock, design, bench,
coverage and mutants) of the 135 MHz configuration and of the memory
derivative's, in the project's folder on 5c198bf: every check passed, the
bench's twelve runs took 32.4 s and 33.9 s, and the survivors are
``mutant_93`` and ``mutant_92``, the AXI handshake case of finding F4. Row 205
is ``make signoff`` from a clean checkout of 5c198bf with an empty ``HOME``,
at 8 threads, in 136 min 49 s: the 19 shared own checks and the 14 own checks
of each layout passed, the three layouts were built to the project's DEF
files byte for byte (4:1 8d2ba6c2, compact 4b39fc76, memory derivative
543cedf9), ``dorado_bf_135``, ``dorado_bf`` and ``dorado_bf_1024x64`` gave
``SIGNOFF PASS`` with 31 checks passed, and ``dorado_bf_compact`` failed only
``record``, since its power and wire length had moved more than 2% from
release 6.0's. Its slack and hold are the lowest of the four configurations
(the memory derivative's setup, the 4:1 layout's hold), its overflow and area
the 4:1 layout's. Row 206 is ``signoff run --record`` of the compact
configuration in the project's folder on the same layout, with an empty
``HOME``: ``SIGNOFF PASS`` with 30 checks passed and ``record`` not applicable
while it records, in 26 min 16 s. Row 207 is ``make power-test`` on each layout in the clean
checkout (21.47, 21.40 and 24.13 mW in test), and row 208 ``.ci/run`` on a
clean clone of 5c198bf with an empty ``HOME``: ``ci: 33 passed, 0 failed`` in
20 min 5 s, beside rows 206 and 207.

Records: First synthesis and the lane count (``001_lane_count.rst``),
Placement (``002_placement.rst``), Clock trees and routing
(``003_route.rst``), First whole sign-off (``004_signoff.rst``), Clock
trunk on the grade's rule (``005_clock_trunk.rst``), Release 1.0
(``006_release.rst``), Metal-only change 1 (``007_eco1.rst``), Fill margin
(``008_fill_margin.rst``), Power recovery, release 2.0 (``009_power.rst``), The 135 MHz speed grade,
release 3.0 (``010_speed_grade.rst``), The compact derivative, release 4.0
(``011_compact.rst``), The memory derivative, release 5.0 (``012_memory.rst``), The memory self-test, release 6.0
(``013_memtest.rst``), COMMIT_PENDING and the clock transition limit
(``014_commit_pending.rst``).
``signoff.csv`` holds the recorded sign-off figures.
