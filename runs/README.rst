=============
Marinera runs
=============

1. Run table
============

Every run of the flow that decided something is listed below, with the
stage it reached. Slack is at SS in the ``func`` mode, from the flow's own
timing at that stage (ideal clocks before the clock tree). Area is the
placed area of cells and macros. A dash means that the stage reached does
not give the figure.

===  ========  ==============  =============  ========  ======  =====  ========  =====  =========  ===========  ======================================
Run  Commit    Stage reached   Core (um)      WNS (ps)  TNS     Hold   Overflow  DRC    Cells      Area (um2)   Record
===  ========  ==============  =============  ========  ======  =====  ========  =====  =========  ===========  ======================================
1    9d3379b   placement       224 x 172      +46.6     0       -      -         -      54,294     21,590       ``001-first-placement.rst``
2    fdccbdd   placement       236 x 182      +49.5     0       -      -         -      54,357     21,626       ``002-outline-from-placement.rst``
3    a4ba5ff   placement       236 x 182      +43.2     0       -      -         -      54,020     21,577       ``003-tags-124.rst``
===  ========  ==============  =============  ========  ======  =====  ========  =====  =========  ===========  ======================================
