First synthesis and the choice of SAD_ELEMENTS
==============================================

We synthesized both levels at every allowed ``SAD_ELEMENTS`` with ``make cell-counts`` on the RTL of
commit "Fix late-burst accounting, the motion-store half rule and the BIST status bit", at the slow
corner with the kit's LEFs and the func constraints. Logic cells are standard cells less buffers and
tie cells, as the sign-off size check counts them; only the top changes with the parameter.

=============  ===================  =================  ============================  ==============
SAD_ELEMENTS   partition (logic)    top's own logic    total with four partitions    cycles a zone
=============  ===================  =================  ============================  ==============
7              7,230                12,641             41,561                        28
9              7,230                18,306             47,226                        24
10             7,230                18,489             47,409                        20
13             7,230                19,412             48,332                        16
=============  ===================  =================  ============================  ==============

The plan sizes the block at about 76,000 cells: 16,000 of top logic and 15,000 in each partition.
We chose 13, the value that brings the total nearest the planned size. It also shortens matching to
2,048 cycles a frame, which leaves room to recover from a late intensity frame.

The design stays well below the planned size with any setting. The partitions come out at less than
half their estimate: their datapath is eight lanes of a 16 x 8 multiply, an adder and a saturation,
with the read-capture and pipeline registers, and the four banks are macros. The top at 13 elements
is 21% over its estimate. We added no logic to reach the size and cut no function.

n = 9 and 10 differ little because both need the three-row band select in the window; at 10 the
window's fetch schedule is shorter, which offsets the extra element.
