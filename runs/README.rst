Implementation runs
===================

Each row is a run that decided something. Up to ``3_place``, timing is at the SS corner after detailed
placement, with the placement estimate of the wires and an ideal clock, so the 34 ps setup and 8 ps hold
uncertainty, the 5% derate and the 10% SRAM derate are in but the clock tree is not; hold is the worst at
that corner. From ``4_cts`` on the clock is the built tree, setup is at SS and hold at FF, with both
corners loaded, and the wires are the placement estimate at ``4_cts`` and the global routes at
``5_1_grt``. Area is cells, taps and macros. Overflow is global placement's final density overflow up to
``3_place`` and the global route's overflow from ``5_1_grt`` on. The top's area counts the slices as macros.

=====  =========  ==============  ========  ==========  =========  ========  ======  =========  ======================
run    level      stage reached   WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC     area um2   record
=====  =========  ==============  ========  ==========  =========  ========  ======  =========  ======================
1      qrl_slice  3_place         -903.2    -346,043    -7.9       0.10      n/a     7,790      slice_place_1.rst
2      qrl_slice  3_place         -950.0    -339,328    -7.9       0.10      n/a     7,797      slice_place_1.rst
3      qrl_top    3_place         -1,283.5  -172,259    -8.0       0.10      n/a     64,915     top_place_1.rst
4      qrl_slice  3_place         -717.8    -386,882    -7.9       0.10      n/a     8,273      synthesis_adders.rst
5      qrl_top    3_place         -797.3    -106,404    -8.0       0.10      n/a     68,804     synthesis_adders.rst
6      qrl_slice  3_place         -639.2    -202,123    -7.9       0.10      n/a     8,278      synthesis_adders.rst
7      qrl_top    3_place         -712.3    -88,488     -8.0       0.10      n/a     68,890     synthesis_adders.rst
8      qrl_slice  4_cts           -428.0    -49,621     +4.1       n/a       n/a     8,798      slice_route_1.rst
9      qrl_slice  5_1_grt         n/a       n/a         n/a        754       n/a     8,798      slice_route_1.rst
10     qrl_slice  5_1_grt         -548.6    -158,454    -29.0      0         n/a     8,798      slice_route_1.rst
11     qrl_slice  5_route         stopped   n/a         n/a        0         12,239  8,798      slice_route_1.rst
12     qrl_slice  3_place         -575.3    -156,172    -7.3       0.10      n/a     8,390      place_both_2.rst
13     qrl_top    3_place         -561.0    -47,367     -7.9       0.21      n/a     69,949     place_both_2.rst
14     qrl_slice  3_place         -705.2    -493,105    n/a        n/a       n/a     8,512      synthesis_mapping.rst
15     qrl_slice  3_place         -353.7    -72,525     n/a        n/a       n/a     8,605      synthesis_mapping.rst
16     qrl_top    3_place         -486.6    -45,777     n/a        0.155     n/a     70,961     synthesis_mapping.rst
17     qrl_top    3_place         -808.8    -58,734     n/a        n/a       n/a     73,034     synthesis_mapping.rst
18     qrl_slice  3_place         +1.5      0           n/a        n/a       n/a     8,617      slice_timing_3.rst
19     qrl_top    3_place         -281.2    -14,219     n/a        0.157     n/a     n/a        top_timing_3.rst
20     qrl_top    3_place         -346.0    -18,523     n/a        0.162     n/a     n/a        top_timing_3.rst
21     qrl_slice  4_cts           -329.9    -19,606     +3.7       n/a       n/a     9,095      slice_route_2.rst
22     qrl_slice  5_1_grt         -374.8    -307,969    -36.9      0         n/a     9,095      slice_route_2.rst
23     qrl_slice  5_route         -385.4    -314,217    -28.1      0         0       9,095      slice_route_2.rst
24     qrl_top    4_cts           -293.3    -21,163     +0.7       n/a       n/a     71,780     top_route_1.rst
25     qrl_top    5_1_grt         n/a       n/a         n/a        6,737     n/a     71,780     top_route_1.rst
26     qrl_slice  3_place         0.0       0           +11.0      n/a       n/a     8,803      see below
27     qrl_slice  4_cts           +10.2     0           +3.5       n/a       n/a     9,333      see below
28     qrl_slice  5_1_grt         stopped   n/a         n/a        >0        n/a     9,333      see below
29     qrl_top    3_place         -31.0     -238        n/a        0.144     n/a     73,426     see below
30     qrl_slice  4_cts           +10.7     0           +3.7       n/a       n/a     9,349      slice_route_4.rst
31     qrl_slice  5_1_grt         -4.3      -10         -2.7       0         n/a     9,515      slice_route_4.rst
32     qrl_slice  6_final         -49.1     -626        -0.1       0         0       9,515      slice_route_4.rst
33     qrl_top    5_1_grt         -162.4    -5,920      -66.4      0         n/a     71,416     top_route_2.rst
34     qrl_top    3_place         -52.0     -228        +10.5      n/a       n/a     73,867     top_route_3.rst
35     qrl_top    4_cts           -0.3      -0.3        +3.8       n/a       n/a     74,517     top_route_3.rst
36     qrl_top    5_1_grt         -191.0    -21,445     -80.1      0         n/a     74,517     top_route_3.rst
37     qrl_slice  5_eco, 6_final  +3.3      0           +5.4       0         0       9,522      slice_route_4.rst
38     qrl_top    6_final         -307.4    -42,447     -69.2      0         0       74,517     top_route_3.rst
39     qrl_slice  3_place         -7.2      n/a         +11.7      n/a       n/a     8,622      slice_route_5.rst
40     qrl_slice  4_cts           +2.6      0           +4.6       n/a       n/a     9,129      slice_route_5.rst
41     qrl_slice  5_1_grt         -223.7    -5,601      -35.1      6         n/a     9,129      slice_route_5.rst
42     qrl_slice  5_1_grt         -42.2     -219        +1.0       0         n/a     n/a        slice_route_5.rst
43     qrl_slice  4_cts           +18.6     0           +2.4       n/a       n/a     9,129      slice_route_6.rst
44     qrl_slice  5_1_grt         -75.2     -2,158      -64.9      stopped   n/a     9,129      slice_route_6.rst
45     qrl_slice  5_1_grt         -21.0     -161        -0.8       0         n/a     9,159      slice_route_6.rst
46     qrl_slice  6_final         -30.1     -324        -6.4       0         0       9,159      slice_route_6.rst
47     qrl_top    5_1_grt         stopped   n/a         n/a        >0        n/a     n/a        top_route_4.rst
48     qrl_slice  5_1_grt         -4.3      -13         -4.1       0         n/a     9,150      slice_route_7.rst
48     qrl_slice  5_route         -30.6     -75         -4.1       0         1       9,149      slice_route_7.rst
48     qrl_slice  6_final         +29.4     0           -2.8       0         1       9,172      slice_route_7.rst
49     qrl_slice  6_final         -121.9    -2,610      met        0         0       9,172      eco_2.rst
50     qrl_top    5_1_grt         -66.6     -1,229      -30.4      0         n/a     74,313     top_route_5.rst
50     qrl_top    6_final         -106.7    -2,374      -20.8      0         0       74,313     top_route_5.rst
51     qrl_top    4_cts           -57.6     -174        +3.9       n/a       n/a     74,295     flat_timing_2.rst
51     qrl_top    5_1_grt         -57.6     -757        -29.8      181       n/a     74,295     flat_timing_2.rst
52     qrl_top    5_eco           stopped   n/a         n/a        n/a       n/a     n/a        top_route_6.rst
53     qrl_slice  5_1_grt         stopped   n/a         n/a        32        n/a     n/a        slice_route_8.rst
53     qrl_slice  5_1_grt         -29.3     -37         -53.2      0         n/a     9,142      slice_route_8.rst
53     qrl_slice  5_route         -25.3     -30         -51.8      0         1       9,142      slice_route_8.rst
53     qrl_slice  6_final         +37.6     0           +1.7       0         3       9,214      slice_route_8.rst
54     qrl_top    4_cts           -57.6     -174        +3.9       n/a       n/a     74,295     top_route_6.rst
54     qrl_top    5_1_grt         -67.5     -807        -25.1      6         n/a     74,295     top_route_6.rst
54     qrl_top    5_route         -84.5     -1,139      -27.6      6         0       74,295     top_route_6.rst
54     qrl_top    6_final         -8.3      -8          -23.6      6         0       74,435     top_route_6.rst
54b    qrl_top    5_1_grt         -91.6     -1,368      -18.5      3         n/a     n/a        top_route_6.rst
55     qrl_top    4_cts           -55.0     -866        +6.0       n/a       n/a     n/a        top_route_7.rst
55     qrl_top    5_1_grt         -81.1     -1,542      -45.4      5         n/a     n/a        top_route_7.rst
55b    qrl_top    4_cts           -29.4     -261        +5.8       n/a       n/a     n/a        top_route_7.rst
55b    qrl_top    5_1_grt         -78.6     -1,633      -17.8      1         n/a     n/a        top_route_7.rst
55b    qrl_top    5_route         n/a       n/a         n/a        1         0       n/a        top_route_7.rst
55b    qrl_top    5_eco           lost      n/a         n/a        n/a       n/a     n/a        top_route_7.rst
56     qrl_slice  6_final         +37.6     0           +1.7       0         3       9,214      slice_route_9.rst
57     qrl_slice  4_cts           +18.6     0           +2.4       n/a       n/a     9,140      slice_route_10.rst
57     qrl_slice  5_1_grt         -31.0     -52         -55.4      0         n/a     9,142      slice_route_10.rst
57     qrl_slice  5_route         n/a       n/a         n/a        0         2       9,142      slice_route_10.rst
57     qrl_slice  6_final         +32.7     0           +6.1       0         0       9,215      slice_route_10.rst
57     qrl_top    4_cts           -29.4     -261        +5.8       n/a       n/a     n/a        top_route_8.rst
57     qrl_top    5_1_grt         -78.6     -1,633      -17.8      1         n/a     n/a        top_route_8.rst
57     qrl_top    5_route         n/a       n/a         n/a        1         0       n/a        top_route_8.rst
57     qrl_top    6_final         -340.9    -11,023     -12.5      1         0       74,445     top_route_8.rst
57b    qrl_top    4_cts           -35.6     -375        +5.8       n/a       n/a     74,278     top_route_8.rst
57b    qrl_top    5_1_grt         -65.4     -1,354      -12.8      6         n/a     74,278     top_route_8.rst
57b    qrl_top    5_route         n/a       n/a         n/a        6         0       74,278     top_route_8.rst
58     qrl_slice  5_eco           stopped   n/a         n/a        n/a       n/a     n/a        slice_route_10.rst
59     qrl_top    6_final         -130.2    -3,211      -26.0      53        0       74,459     top_route_8.rst
60     qrl_top    6_final         -143.9    -728        -27.2      n/a       0       74,459     top_route_8.rst
61     qrl_top    6_final         -51.2     -713        -27.2      34        0       74,459     top_route_8.rst
62     qrl_slice  4_cts           +18.6     0           +2.4       n/a       n/a     9,140      slice_route_11.rst
62     qrl_slice  5_1_grt         -33.7     -282        -28.1      0         n/a     9,142      slice_route_11.rst
62     qrl_slice  5_route         n/a       n/a         n/a        0         0       9,142      slice_route_11.rst
62     qrl_slice  6_final         +13.1     0           -3.1       0         2       9,212      slice_route_11.rst
62     qrl_top    4_cts           -39.8     -633        +5.9       n/a       n/a     74,338     top_route_9.rst
62     qrl_top    5_1_grt         -52.5     -1,297      -28.5      7         n/a     74,338     top_route_9.rst
62     qrl_top    5_route         n/a       n/a         n/a        7         0       74,338     top_route_9.rst
62     qrl_top    6_final         -34.9     -185        -14.0      n/a       0       n/a        top_route_9.rst
62b    qrl_top    4_cts           -40.6     -582        +6.0       n/a       n/a     74,345     top_route_9.rst
62b    qrl_top    5_1_grt         -79.0     -1,141      -26.5      16        n/a     74,345     top_route_9.rst
62b    qrl_top    5_route         n/a       n/a         n/a        16        0       74,345     top_route_9.rst
62b    qrl_top    6_final         -62.7     -808        -8.8       44        0       74,518     top_route_9.rst
63     qrl_top    6_final         -54.9     -506        -7.3       50        0       74,510     top_route_9.rst
64     qrl_top    6_final         -75.1     -876        -12.0      51        0       74,518     top_route_9.rst
65     qrl_top    4_cts           -44.4     -148        +5.8       n/a       n/a     74,385     top_route_10.rst
66     qrl_top    4_cts           -49.5     -50         +4.8       n/a       n/a     74,312     top_route_10.rst
66     qrl_top    5_1_grt         -28.8     -142        -11.5      2         n/a     74,312     top_route_10.rst
66     qrl_top    6_final         +9.9      0           -12.6      n/a       0       74,475     top_route_10.rst
67     qrl_slice  4_cts           +18.6     0           +2.5       n/a       n/a     9,132      slice_route_12.rst
67     qrl_slice  5_1_grt         -24.8     -106        -38.5      0         n/a     9,134      slice_route_12.rst
67     qrl_slice  5_eco           stopped   n/a         n/a        n/a       244     n/a        slice_route_12.rst
68     qrl_top    4_cts           -49.5     -58         +4.9       n/a       n/a     74,088     top_route_10.rst
68     qrl_top    5_1_grt         -74.0     -313        -25.0      7         n/a     74,088     top_route_10.rst
69     qrl_top    4_cts           -49.5     -50         +4.2       n/a       n/a     74,340     top_route_10.rst
69     qrl_top    5_1_grt         -61.2     -447        -29.4      17        n/a     74,340     top_route_10.rst
69     qrl_top    6_final         -25.7     -145        -31.9      n/a       0       74,673     top_route_10.rst
70     qrl_top    5_1_grt         -61.2     -447        -29.4      17        n/a     74,340     top_route_10.rst
71     qrl_top    4_cts           -49.5     -50         +4.8       n/a       n/a     74,312     top_route_10.rst
71     qrl_top    5_1_grt         -28.8     -142        -11.5      2         n/a     74,312     top_route_10.rst
71     qrl_top    6_final         +6.3      0           -13.6      n/a       0       74,628     top_route_10.rst
72     qrl_slice  4_cts           +18.6     0           +2.5       n/a       n/a     9,132      slice_route_13.rst
72     qrl_slice  5_1_grt         -43.0     -47         -39.2      0         n/a     9,134      slice_route_13.rst
72     qrl_slice  5_eco           stopped   n/a         n/a        n/a       168     n/a        slice_route_13.rst
73     qrl_top    5_fix           +5.1      0           -1.3       n/a       0       74,631     top_route_11.rst
74     qrl_top    5_fix           +2.7      0           -9.5       n/a       0       74,641     top_route_11.rst
75     qrl_top    4_cts           -49.5     -50         +4.8       n/a       n/a     74,312     top_route_11.rst
75     qrl_top    5_1_grt         -28.8     -142        -11.5      2         n/a     74,312     top_route_11.rst
75     qrl_top    6_final         +2.4      0           met        n/a       0       74,641     top_route_11.rst
76     qrl_slice  5_fix           +12.4     0           +5.9       n/a       3       9,213      slice_route_13.rst
77     qrl_top    5_1_grt         stopped   n/a         +4.6       6         n/a     74,312     top_route_11.rst
78     qrl_slice  5_fix           +12.4     0           +5.9       n/a       6       9,213      slice_route_13.rst
79     qrl_top    5_fix           +4.9      0           -9.5       n/a       0       74,641     top_route_11.rst
81     qrl_slice  5_fix           +13.8     0           +5.2       n/a       0       9,213      slice_route_14.rst
81     qrl_slice  6_final         +13.8     0           +5.2       n/a       0       9,213      slice_route_14.rst
82     qrl_top    5_fix           +3.4      0           -9.3       n/a       0       74,641     top_route_12.rst
83     qrl_slice  4_cts           +18.6     0           +2.4       n/a       n/a     9,140      slice_route_14.rst
83     qrl_slice  5_1_grt         -33.7     -282        -28.1      0         n/a     9,142      slice_route_14.rst
83     qrl_slice  5_route         n/a       n/a         n/a        0         0       9,142      slice_route_14.rst
83     qrl_slice  6_final         +16.2     0           +9.5       n/a       0       9,213      slice_route_14.rst
84     qrl_top    5_fix           +1.9      0           -9.0       n/a       0       74,641     top_route_12.rst
84     qrl_top    6_final         +1.9      0           met        n/a       0       74,641     top_route_12.rst
85     qrl_slice  5_eco           n/a       n/a         n/a        n/a       0       9,213      top_route_12.rst
86     qrl_top    5_eco           n/a       n/a         n/a        n/a       0       74,628     top_route_12.rst
87     qrl_slice  4_cts           +18.6     0           +2.4       n/a       n/a     9,140      signoff_87.rst
87     qrl_slice  5_1_grt         -56.1     -348        -43.3      0         n/a     9,142      signoff_87.rst
87     qrl_slice  5_route         n/a       n/a         n/a        0         0       9,142      signoff_87.rst
87     qrl_slice  6_final         +26.1     0           +7.3       n/a       0       9,214      signoff_87.rst
87     qrl_top    4_cts           -49.5     -50         +4.5       n/a       n/a     74,312     signoff_87.rst
87     qrl_top    5_1_grt         -33.8     -204        -19.3      4         n/a     74,312     signoff_87.rst
87     qrl_top    6_final         -3.8      -15         -1.9       n/a       0       74,627     signoff_87.rst
87b    qrl_top    4_cts           -49.5     -50         +4.4       n/a       n/a     74,310     signoff_87.rst
87b    qrl_top    5_1_grt         -42.1     -240        -13.3      2         n/a     74,310     signoff_87.rst
87b    qrl_top    5_route         n/a       n/a         n/a        2         0       74,310     signoff_87.rst
87b    qrl_top    6_final         -5.3      -12         -8.9       n/a       0       74,619     signoff_87.rst
88     qrl_slice  5_eco           -12.8     -13         +0.7       n/a       62      9,220      eco_3.rst
89     qrl_top    5_fix           -8.7      -15         -16.2      n/a       0       74,619     signoff_87.rst
91     qrl_top    5_fix2          +3.6      0           -16.2      n/a       0       74,621     signoff_87.rst
92     qrl_top    5_fix           stopped   n/a         n/a        n/a       2,303   n/a        top_route_13.rst
93     qrl_slice  4_cts           +18.6     0           +2.4       n/a       n/a     9,140      top_route_13.rst
93     qrl_slice  5_1_grt         -56.1     -348        -43.3      0         n/a     9,142      top_route_13.rst
93     qrl_slice  6_final         +26.1     0           +7.3       n/a       0       9,214      top_route_13.rst
93     qrl_top    4_cts           -49.5     -50         +4.4       n/a       n/a     74,310     top_route_13.rst
93     qrl_top    5_1_grt         -42.1     -240        -13.3      2         n/a     74,310     top_route_13.rst
93     qrl_top    6_final         +3.7      0           +4.9       n/a       0       74,649     top_route_13.rst
94     qrl_top    5_fix           stopped   n/a         n/a        n/a       n/a     n/a        top_route_13.rst
95     qrl_top    5_fix           +3.2      0           -2.5       n/a       0       74,648     top_route_13.rst
96     qrl_slice  4_cts           +8.8      0           +4.1       n/a       n/a     9,196      signoff_96.rst
96     qrl_slice  5_1_grt         stopped   n/a         n/a        66        n/a     9,196      signoff_96.rst
97     qrl_slice  4_cts           +8.8      0           +4.1       n/a       n/a     9,196      signoff_96.rst
97     qrl_slice  5_1_grt         -52.9     -478        -25.9      0         n/a     9,199      signoff_96.rst
97     qrl_slice  5_route         stopped   n/a         n/a        0         4       9,199      signoff_96.rst
98     qrl_slice  4_cts           +5.2      0           +4.6       n/a       n/a     9,207      signoff_96.rst
98     qrl_slice  5_1_grt         stopped   n/a         n/a        5         n/a     9,209      signoff_96.rst
99     qrl_slice  5_1_grt         -22.2     -376        -19.6      0         n/a     9,209      signoff_96.rst
99     qrl_slice  5_route         n/a       n/a         n/a        0         0       9,209      signoff_96.rst
99     qrl_slice  5_eco           stopped   n/a         n/a        n/a       n/a     n/a        signoff_96.rst
100    qrl_slice  4_cts           +5.2      0           +4.6       n/a       n/a     9,207      signoff_96.rst
100    qrl_slice  5_1_grt         stopped   n/a         n/a        30        n/a     9,209      signoff_96.rst
100    qrl_slice  5_1_grt         -22.7     -460        -26.0      30        n/a     9,209      signoff_96.rst
100    qrl_slice  5_route         n/a       n/a         n/a        30        0       9,209      signoff_96.rst
100    qrl_slice  5_eco           stopped   n/a         n/a        94        n/a     n/a        signoff_96.rst
100    qrl_slice  5_eco           stopped   n/a         n/a        94        16      n/a        signoff_96.rst
100    qrl_slice  5_eco           n/a       n/a         n/a        98        12      n/a        signoff_101.rst
100    qrl_slice  5_fix           stopped   n/a         n/a        n/a       90      n/a        signoff_101.rst
101a   qrl_slice  4_cts           +11.4     0           +3.7       n/a       n/a     9,180      signoff_101.rst
101a   qrl_slice  5_1_grt         -26.7     -185        -45.8      0         n/a     9,182      signoff_101.rst
101a   qrl_slice  5_route         n/a       n/a         n/a        0         0       9,182      signoff_101.rst
101a   qrl_slice  5_eco           n/a       n/a         n/a        12        0       9,242      signoff_101.rst
101a   qrl_slice  5_fix           +10.7     0           +3.1       n/a       0       9,248      signoff_101.rst
101b   qrl_slice  4_cts           +9.7      0           +3.8       n/a       n/a     9,221      signoff_101.rst
101b   qrl_slice  5_1_grt         -9.2      -60         -55.1      0         n/a     9,223      signoff_101.rst
101c   qrl_slice  5_1_grt         stopped   n/a         n/a        n/a       n/a     n/a        signoff_101.rst
102    qrl_slice  4_cts           +11.4     0           +3.7       n/a       n/a     9,180      signoff_101.rst
102    qrl_slice  5_1_grt         -60.4     -305        -45.4      0         n/a     9,182      signoff_101.rst
102    qrl_slice  5_route         n/a       n/a         n/a        0         0       9,182      signoff_101.rst
102    qrl_slice  5_eco           -57.3     -408        -5.4       0         0       9,239      signoff_101.rst
102    qrl_slice  5_fix           stopped   n/a         n/a        n/a       n/a     n/a        signoff_101.rst
103    qrl_slice  4_cts           +11.4     0           +3.7       n/a       n/a     n/a        signoff_103.rst
103    qrl_slice  5_1_grt         -44.4     -663        -56.9      0         n/a     n/a        signoff_103.rst
103    qrl_slice  5_route         n/a       n/a         n/a        0         0       n/a        signoff_103.rst
103    qrl_slice  5_eco           -45.1     -195        -2.4       0         0       n/a        signoff_103.rst
103    qrl_slice  5_fix           +4.6      0           +2.8       n/a       0       9,263      signoff_103.rst
103b   qrl_slice  5_fix           lost      n/a         n/a        n/a       n/a     n/a        signoff_103.rst
103    qrl_top    4_cts           -8.0      -20         +6.0       n/a       n/a     74,466     signoff_103.rst
103    qrl_top    5_1_grt         -28.0     -294        -15.1      44        n/a     n/a        signoff_103.rst
103    qrl_top    5_route         n/a       n/a         n/a        44        0       n/a        signoff_103.rst
103    qrl_top    5_eco           -10.4     n/a         -23.2      52        0       74,801     signoff_103.rst
103    qrl_top    5_fix           stopped   n/a         n/a        n/a       n/a     n/a        signoff_103.rst
103b   qrl_top    5_fix           lost      n/a         n/a        n/a       n/a     n/a        signoff_103.rst
104    qrl_slice  4_cts           +11.4     0           +3.7       n/a       n/a     n/a        signoff_104.rst
104    qrl_slice  5_1_grt         -60.4     -305        -45.4      0         n/a     n/a        signoff_104.rst
104    qrl_slice  5_route         n/a       n/a         n/a        0         0       n/a        signoff_104.rst
104    qrl_slice  5_eco           -57.3     -408        -5.4       0         0       n/a        signoff_104.rst
104    qrl_slice  5_fix           -44.5     -246        +2.2       n/a       3       9,249      signoff_104.rst
104    qrl_top    4_cts           -8.0      -20         +6.0       n/a       n/a     n/a        signoff_104.rst
104    qrl_top    5_1_grt         -28.0     -294        -15.1      44        n/a     n/a        signoff_104.rst
104    qrl_top    5_route         n/a       n/a         n/a        44        0       n/a        signoff_104.rst
104    qrl_top    5_eco           stopped   n/a         n/a        52        n/a     n/a        signoff_104.rst
105    qrl_slice  5_fix           +11.3     0           +2.8       n/a       4       9,251      signoff_105.rst
105    qrl_top    5_eco           n/a       n/a         n/a        52        0       74,801     signoff_105.rst
105    qrl_top    5_fix           -11.6     -22         +2.3       n/a       0       74,898     signoff_105.rst
106    qrl_slice  4_cts           +11.4     0           +3.7       n/a       n/a     9,180      signoff_106.rst
106    qrl_slice  5_1_grt         -60.4     -305        -45.4      0         n/a     9,182      signoff_106.rst
106    qrl_slice  5_route         n/a       n/a         n/a        0         0       9,182      signoff_106.rst
106    qrl_slice  5_eco           -57.3     -408        -5.4       0         0       9,239      signoff_106.rst
106    qrl_slice  5_fix           +15.4     0           +2.5       n/a       0       9,252      signoff_106.rst
106    qrl_slice  5_fix2          +15.3     0           +2.6       n/a       2       9,252      signoff_106.rst
106    qrl_slice  5_fix3          +15.3     0           +2.5       n/a       0       9,252      signoff_106.rst
106    qrl_top    4_cts           -6.6      -17         +5.7       n/a       n/a     74,485     signoff_106.rst
106    qrl_top    5_1_grt         -48.3     -652        -28.2      7         n/a     74,485     signoff_106.rst
106    qrl_top    5_route         stopped   n/a         n/a        7         302     n/a        signoff_106.rst
107    qrl_slice  4_cts           +11.4     0           +3.7       n/a       n/a     9,180      signoff_107.rst
107    qrl_slice  5_1_grt         -44.4     -663        -56.9      0         n/a     9,182      signoff_107.rst
107    qrl_slice  5_route         n/a       n/a         n/a        0         0       9,182      signoff_107.rst
107    qrl_slice  5_vt            -45.1     -195        -2.4       0         0       9,256      signoff_107.rst
107    qrl_slice  5_fix           +15.0     0           +1.5       n/a       0       9,265      signoff_107.rst
107    qrl_top    4_cts           -6.6      -17         +5.7       n/a       n/a     74,485     signoff_107.rst
107    qrl_top    5_1_grt         -48.3     -652        -28.2      7         n/a     74,485     signoff_107.rst
107    qrl_top    5_route         n/a       n/a         n/a        7         0       74,485     signoff_107.rst
107    qrl_top    5_vt            -38.3     -268        -20.6      121       0       74,831     signoff_107.rst
107    qrl_top    5_fix           -40.1     -219        -3.3       n/a       0       74,871     signoff_107.rst
108    qrl_top    4_cts           -6.8      -17         +5.7       n/a       n/a     74,481     signoff_108.rst
108    qrl_top    5_1_grt         -35.1     -416        -37.8      7         n/a     74,481     signoff_108.rst
108    qrl_top    5_route         n/a       n/a         n/a        7         0       74,481     signoff_108.rst
108    qrl_top    5_eco           lost      n/a         n/a        68        n/a     n/a        signoff_108.rst
109    qrl_slice  4_cts           +11.4     0           +3.7       n/a       n/a     9,180      signoff_109.rst
109    qrl_slice  5_1_grt         -44.4     -663        -56.9      0         n/a     9,182      signoff_109.rst
109    qrl_slice  5_route         n/a       n/a         n/a        0         0       9,182      signoff_109.rst
109    qrl_slice  5_vt            -45.1     -195        -2.4       0         0       9,256      signoff_109.rst
109    qrl_slice  6_final         +15.0     0           +1.5       n/a       0       9,265      signoff_109.rst
109    qrl_top    4_cts           -6.8      -17         +5.7       n/a       n/a     74,481     signoff_109.rst
109    qrl_top    5_1_grt         -35.1     -416        -37.8      7         n/a     74,481     signoff_109.rst
109    qrl_top    5_route         n/a       n/a         n/a        7         0       74,481     signoff_109.rst
109    qrl_top    5_vt            -14.5     -63         -23.7      68        0       74,809     signoff_109.rst
109    qrl_top    6_final         -14.9     -50         -8.6       n/a       0       74,835     signoff_109.rst
=====  =========  ==============  ========  ==========  =========  ========  ======  =========  ======================

Run 57 built the top twice, first on run 53's slice views and then, as 57b, on run 57's, and run 87
likewise on run 81's and then, as 87b, on run 87's. Runs 89 and 91 start from run 87b's routed top, and
run 92 from its slew stage. Run 93 is ``make signoff`` at commit 87c2ff8; its slice repeats run 87's
figures, so the top was built once, on the committed views, and its slew stage repeats run 87b's. Run 92
was stopped by the kernel for memory in its detailed route, after the first pass (its DRC column is that
pass's violations). Runs 94 and 95 start from run 93's slew stage and run the last-fix stage alone; run
95's hold is the stage's own figure at FF under the slices' budget arcs. Runs 59 to 61
start from run 57b's detailed route and change only the ECO stage, so their overflow is that of the
ECO's own global route. Runs 96 and 97 lay out the repaired RTL of ``rtl_repairs_1.rst`` from an empty
build folder at 14 threads; run 96 stopped on its slice's global route overflow, and run 97 keeps 45% of
the slice's M2 for pin access in global routing. Run 98 puts the state-bank columns on the sites whose M5
tracks cross their pins' centres, and run 99 continues run 98's build folder from the global route with a
limit of 100 rounds for the route after repair; its first ECO stage stopped in GRT-0183, and the stage
was run again with a full global route (commit f453ff3). Run 99's build folder was lost in that stage.
Run 100 starts again from an empty build folder; its global route stopped on an overflow of 30 and was
run again at commit 911ecc6, which lets an overflow of up to 50 go on to detailed routing. Its ECO
stage stopped at a route overflow of 94 (commit b717245 allows 100 there), then held at 16 to 20 markers
and was stopped, and ran a third time with a hold margin of 6 ps (commits 5e268ca and baba1ed); the
third ended at 12 markers after all 64 passes, and its last-fix stage was stopped with the session at 90.
Runs 101a to 101c take run 100's netlist from the floorplan at 5 threads with three global placements
(``signoff_101.rst``), and 101a goes on from the global route at 10 threads. Run 102 is 101a's build
folder taken on from the global placement at 14 threads with the scan reorder mended. Its ECO row is
after the slew stage, and its last-fix stage at the commit before 9d02e31 was not recorded. Run 103
takes 101a's build folder on from the global placement at 14 threads at commit 5e803ab, and lays out the
top beside it at 7 threads on run 101a's slice views; its ECO rows are the figures before the last-fix
stage, whose first runs stopped (the top in RSZ-3017) or ended on a slew failure (the slice), and whose
runs at commit c6c117f (103b) were lost with the machine in their detailed routes. Run 104 builds both levels again from an empty build folder at
commit c6c117f, the slice at 8 threads up to its slew stage and at 14 threads after it, the top at 7
threads until it was stopped in its ECO stage. Run 105 takes run 104's folders on at commit 21e971d, the
slice from its slew stage and the top from its detailed route, both at 7 threads. Run 106 builds both levels again
from an empty build folder on a new machine, at commits ac74ae4 to 0636f17 for the top's tree and 39ea011
to 70e1653 for the slice's last rounds. Its slice repeats run 104 through the slew stage at 8 threads, and
its rows ``5_fix2`` and ``5_fix3`` are the slice's second last-fix round, on slew alone, and the round that
routes again the nets named by a marker. Its top was paused in the third pass of its detailed route so
that the slice's last rounds and sign-off could take every core.

Runs 73, 74, 76, 78 and 79 start from a routed database after the slew stage (run 71's top, run 62's
slice) and run the last-fix stage alone; their hold is the stage's own figure at FF, which for the top's
runs 74, 75 and 79 is timed with the slices' budgets as assigned arcs, and run 75's final hold is that of its
whole ``signoff`` run, met at every corner. Run 77 was stopped after its global route, whose corner
figures it did not print; its hold is the tree stage's.

Run 62 is ``make signoff`` at commit 1406d04, end to end. It built the top on run 57's slice views and
then, as 62b, on its own slice's. Run 63 took run 62's first routed top through the ECO of commit 8e8e26b,
and run 64 took run 62b's. The ECO log of run 62's first top was lost when 62b took its place, so its
overflow and area are not known.

Runs 14 to 17 compare the stock ABC script with the delay mapping on the RTL of commit 9a6a313, and
runs 18 to 20 are the last steps of the RTL work on each level (the slice on the stock script, the top on
its first slice abstract). Up to run 20 the placement stage ran no setup repair, so their WNS is the RTL's
own figure with synthesis sizes. From commit 3d6a472 on, placement repairs setup on the placement
estimate before detailed placement, with SLVT allowed, and the log keeps the slack before that repair.
Run 26 is the slice of commit e0e067f (the frozen RTL, the delay mapping): -22.3 ps before the repair and
0.0 ps after it, which swapped the threshold of two cells. Runs 27 and 28 took that placed slice on through the tree and global route with the flow of commit
b16cc84. The tree stage added 3,315 hold buffers (2,337 endpoints failed hold at FF before repair) and
met setup and hold at the tree. The global route did not converge: it ran three rounds of 50 extra
congestion iterations in 45 minutes, disabling the non-default rule on two clock nets to make room, and
was stopped there, so the frozen slice has no detailed route yet. Its utilization after the tree is 56%,
against 57% for the older slice that routed without overflow in run 22. Run 29 is the top on the first abstract of the frozen slice, with the top synthesized by ABC's stock
mapping: -236.5 ps before the placement-stage repair and -31.0 ps after it. The same RTL with the delay
mapping placed at -652.5 and -334.2 ps, since the top's worst paths are wires between the strips, the
spine and the slices, which ABC's buffer trees do not see. Its worst paths are the tenant stage's refill
sums (``u_tenant.refill_ceiling_inverted`` and ``refill_floor`` into ``refill_sum``). Global placement
diverged near its end and fell back to an overflow of 0.144. A further round on the top's tenant sums (hand-written prefix adders and copies of the bound registers)
placed at -559.2 ps before repair and -181.9 ps after it with the delay mapping, and at -460.8 ps before
repair with the stock mapping, worse than run 29, so it was not taken into the frozen RTL. The slice's
tree was then changed to split leaf nets that a macro separates from their flops, judged on a global
route with congestion allowed (``slice_route_3.rst``), and the top's middle channel was studied at global
route with two station placements, both worse (``top_route_1.rst``, *Middle channel*). Runs 21 to 25 are on the RTL of commit 9a6a313,
and the top's on trial views of the slice, so their timing is the older RTL's.

Run 8 starts from a placed slice at -895.3 ps and 8,283 um2 (53%). Run 9 is the global route at the
platform's adjustment of 0.25 on every layer, and run 10 the same database with M4 and M5 at 0.05 and M2
and M3 at 0.2. The timing of runs 9 and 10 is before any repair at that stage. Run 11 was stopped in its
second pass of detailed routing, with 12,239 violations left after the first, because its placed database
was already older than the RTL.

Stages and targets
------------------

==================  ==============================================================================
target              what it makes
==================  ==============================================================================
``cts-slice``       ``4_cts.odb``: tree, SDC read again, setup and hold repair at SS and FF
``grt-slice``       ``5_1_grt.odb``: global route on M2 to M5 (tree on M4 and M5), no overflow
``route-slice``     ``5_route.odb``: detailed route
``eco-slice``       ``5_eco.odb`` from ``5_route.odb`` by ``flow/qrl_slice/eco.tcl``, then the finish
``finish-slice``    ``6_final.odb``, ``.def``, ``.v``, ``.lef``, ``.sdc``, SPEF per corner, ``6_final.gds``
``views-slice``     ``views/qrl_slice.lef`` and ``views/qrl_slice_{SS,TT,FF}.lib``, a session a corner
``signoff-slice``   ``signoff run signoff/qrl_slice.toml`` into ``build/signoff/qrl_slice.full``
==================  ==============================================================================

The same targets with ``-top`` serve ``qrl_top``, which is built from the slice's files in ``views/``.
``SETUP_ITERATIONS`` (20) bounds setup repair's moves an endpoint. The finish stage takes the ECO's
database (``ROUTED_qrl_slice=5_eco``, the default), or the routed one with ``ROUTED_qrl_slice=5_route``.

Synthesis
---------

Cell counts from Yosys, the SRAMs and the slices not counted. Logic cells leave out buffers and ties.

==========  ===========  ==========  =====  ===========  ==========
level       logic cells  all cells   flops  clock gates  area (um2)
==========  ===========  ==========  =====  ===========  ==========
qrl_slice   21,653       21,656      4,040  62           2,935
qrl_top     12,524       12,543      3,277  33           1,802
==========  ===========  ==========  =====  ===========  ==========

Both levels map to LVT only, so SLVT is at 0% of the cells. Timing repair may move cells to SLVT later,
up to a quarter of them.

Pictures
--------

``make images`` writes ``qrl_slice_place.png`` and ``qrl_top_place.png`` from the placed databases with
OpenROAD's renderer, showing cells and macros only, and ``make runs/qrl_slice_route.png`` (likewise the
top) draws a final database. Each unit is drawn in its own colour: in the top the intake (green), the
tenant stage (yellow), dispatch (cyan), the merge (magenta) and the passing-bus stations with their pin
buffers (red); in the slice the pipeline (green), the profiles (yellow), the visitor (cyan), the wheel
(magenta), the sweep (red), the allocator and delay (dark green) and the output queue (purple). The
routed pictures in this folder are of run 107's slice and run 109's top; the placed ones are older.

Early sign-off
--------------

``signoff run --early`` passed on the slice's global placement database of run 2 (lock, taps, sdc,
constrained, exceptions: 18,214 timed endpoints, 2 exceptions, which are the two case analyses) and on
the top's synthesized netlist (lock, sdc, constrained, exceptions). The top run had no Liberty for
``qrl_slice`` at the path that its configuration names, so paths into and out of the slices were not
judged there.
