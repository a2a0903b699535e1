=============
Marinera runs
=============

1. Run table
============

Every run of the flow that decided something is listed below, with the
stage it reached. Slack is at SS in the ``func`` mode, from the flow's own
timing at that stage (ideal clocks before the clock tree). Routed runs give
the flow's slack on the extracted block at SS and FF together, hold
included, and runs that reached sign-off give sign-off's setup slack at SS
and hold slack at FF. Area is the placed area of cells and macros. A dash means that
the stage reached does not give the figure. Runs 4 to 8 were made with
working versions of the layout scripts that commit "Carry the flow through
clock trees, routing and GDS" lands; their records give the settings that
differed.

===  ========  ==============  =============  ========  ======  =====  ========  =====  =========  ===========  ======================================
Run  Commit    Stage reached   Core (um)      WNS (ps)  TNS     Hold   Overflow  DRC    Cells      Area (um2)   Record
===  ========  ==============  =============  ========  ======  =====  ========  =====  =========  ===========  ======================================
1    9d3379b   placement       224 x 172      +46.6     0       -      -         -      54,294     21,590       ``001-first-placement.rst``
2    fdccbdd   placement       236 x 182      +49.5     0       -      -         -      54,357     21,626       ``002-outline-from-placement.rst``
3    a4ba5ff   placement       236 x 182      +43.2     0       -      -         -      54,020     21,577       ``003-tags-124.rst``
4    wip       tree trial      236 x 182      -         -       -      -         -      54,020     21,577       ``004-clock-tree-trial.rst``
5    wip       routed          236 x 182      +51.5     0       +0.5   201       0      67,653     23,019       ``005-first-route.rst``
6    wip       routed          236 x 182      +42.4     0       +5.1   0         0      63,868     22,664       ``006-second-route.rst``
7    wip       routed, ECO     236 x 182      +25.5     0       +15.1  0         0      64,503     22,734       ``007-slvt-clock-eco.rst``
8    wip       routed, ECO     236 x 182      +67.7     0       +15.0  0         0      68,742     23,122       ``008-leaf-balance.rst``
9    e134c9f   signoff         236 x 182      +44.1     0       +14.3  0         0      68,999     22,966       ``009-first-signoff.rst``
10   070fbf0   signoff         236 x 182      +28.3     0       +11.3  0         0      66,924     22,769       ``010-gate-depth-and-mesh.rst``
11   f713067   signoff         236 x 182      +17.8     0       +13.5  0         0      71,004     23,145       ``011-lvt-tree-and-routed-padding.rst``
12   e0e040d   signoff         236 x 182      +18.8     0       +8.6   0         0      68,982     22,991       ``012-signoff-pass.rst``
13   523b0f5   signoff         236 x 182      +29.4     0       +11.2  0         0      60,492     22,251       ``013-band-taps.rst``
14   91493bf   signoff         236 x 182      +19.3     0       +11.6  0         0      62,247     22,375       ``014-column-gate-copies.rst``
15   b2e8240   release         236 x 182      +19.3     0       +11.6  0         0      62,247     22,375       ``015-release-1.0.rst``
16   5b1925c   signoff (part)  236 x 182      +76.3     0       +11.3  0         0      56,975     -            ``016-scan-order-and-hold-recovery.rst``
17   b5b3223   signoff (fail)  236 x 182      +36.0     0       +10.2  0         0      56,853     21,913       ``017-release-1.1-refused.rst``
18   ab567cf   release         236 x 182      +31.7     0       +10.5  0         0      56,819     21,904       ``018-release-1.1.rst``
19   4666bdd   routed, ECO     231.7 x 178.2  +24.3     0       +10.3  0         0      56,470     21,863       ``019-outline-trials.rst``
20   4666bdd   release         231.7 x 178.2  +36.9     0       +10.7  0         0      56,470     21,863       ``020-release-1.2.rst``
21   082d2b5   release (ECO)   231.7 x 178.2  +36.9     0       +10.4  0         0      56,550     21,869       ``021-release-1.3.rst``
22   a560abd   handoff (stop)  231.7 x 178.2  +49.5     0       +14.1  0         0      57,016     -            ``023-release-1.4.rst``
23   c003a37   release         231.7 x 178.2  +48.7     0       +12.8  0         0      56,926     21,963       ``023-release-1.4.rst``
24   179ddd7   trial (ECO)     231.7 x 178.2  +48.7     0       +12.8  0         0      56,926     21,963       ``024-release-1.5-first.rst``
25   179ddd7   handoff (stop)  231.7 x 178.2  -         -       -      -         -      56,926     -            ``027-release-1.5.rst``
26   efd96bc   handoff (stop)  231.7 x 178.2  -         -       -      -         -      56,926     -            ``027-release-1.5.rst``
27   1eca5eb   release (ECO)   231.7 x 178.2  +48.7     0       +12.8  0         0      56,926     21,963       ``027-release-1.5.rst``
28   8a9559e   signoff (fail)  231.7 x 178.2  +44.5     0       +11.5  0         0      57,588     22,004       ``028-release-1.6-first-layout.rst``
29   e69afc9   release         231.7 x 178.2  +37.2     0       +11.4  0         0      57,588     22,004       ``029-release-1.6.rst``
===  ========  ==============  =============  ========  ======  =====  ========  =====  =========  ===========  ======================================
