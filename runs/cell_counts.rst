Placed cells by class
=====================

We counted the placed standard cells of both delivered layouts, the partition of run part-nwell and
the top of run top-strip, with ``make placed-cells``. It runs ``scripts/placed_cells.py`` on the final
DEFs (``build/hacc_partition/final.def`` and ``build/hacc/final.def``, the files that both sign-off
runs read). The script puts every instance into one class by the name that synthesis or the flow gave
it and by its master, and it fails on any instance that no rule matches. The table below is its output.

================================  ==============  =======  =========================
class                             hacc_partition  hacc     hacc + 4 x hacc_partition
================================  ==============  =======  =========================
logic                                      7,074   19,319                     47,615
repair buffers and inverters               1,724    4,070                     10,966
clock tree buffers and inverters             380      978                      2,498
hold buffers                                 446    1,196                      2,980
port buffers                                 263      992                      2,044
antenna diodes                                13    1,059                      1,111
tie cells                                    728      993                      3,905
placed standard cells                     10,628   28,607                     71,119
fill and decap cells                      50,104  459,465                    659,881
tap and endcap cells                           0        0                          0
macros                                         4        8                         24
================================  ==============  =======  =========================

The classes, from the names in the two DEFs:

- **Logic:** synthesis's cells (``_N_`` and the registers and clock gates under their RTL names), the
  scan output gate of each chain (``scan_out_gate_N``) and the cones that the router's
  timing repair rebuilt (``remapN``).
- **Repair:** buffers and inverters that the repairs insert (``rebuffer``, ``max_cap``, ``load_slew``,
  ``fanout``).
- **Clock tree:** ``clkbuf_*``. **Hold:** ``holdN``, buffers and delay cells.
- **Port buffers:** ``inputN``, ``outputN``, the top's fixed ``port_bufferN`` and the scan port buffers.
- **Antenna diodes:** the router's ``ANTENNA_N`` and the top's ``partition_diode_N`` at the partition
  inputs. **Tie cells:** every ``sg13g2_tiehi`` and ``sg13g2_tielo``.
- Fill and decap cells, taps and macros are counted by master. The kit has no tap or endcap cell, so
  that row is empty. The top's fill is mostly decap cells (442,828), the partition's only fill cells.

Both level totals equal the ``placed_cells`` figure of each sign-off report (10,628 and 28,607). The
logic rows are a little below synthesis's logic counts (7,230 and 19,686), mostly because timing repair
took out 151 of the partition's and 377 of the top's synthesized inverters and put in its own, which
count under repair.

The plan sized the block at about 76,000 placed cells from estimates made before synthesis: 15,000 in
each partition and 16,000 in the top's own logic. The count is 71,119, 6% under. Each partition holds
10,628 against its 15,000 (7,074 logic cells, under half, and 3,554 that the flow adds), and the top
holds 28,607 (19,319 logic cells at ``SAD_ELEMENTS`` 13, and 9,288 that the flow adds, among them 1,059
antenna diodes and 992 port buffers). Nothing was added or removed to approach the planned figure, and
*Cumbrae-HACC plan* now gives the count.

``make placed-cells-fails`` runs the script on ``tests/cases/placed_cells_bad/hacc_partition.def``, a
partition with one buffer named ``spare_buffer_0``, which no flow step makes. The script reports
``no class for spare_buffer_0 (sg13g2_buf_1)`` and exits 1, and the target passes only on that failure.

Release 1.1
-----------

With the spare groups and the partitions' decap, ``make placed-cells`` on the final DEFs of runs
part-spare5 and top-spare5 (the layouts of release 1.1) gives:

================================  ==============  =======  =========================
class                             hacc_partition  hacc     hacc + 4 x hacc_partition
================================  ==============  =======  =========================
logic                                      7,095   19,393                     47,773
repair buffers and inverters               1,722    4,190                     11,078
clock tree buffers and inverters             402    1,156                      2,764
hold buffers                                 501    1,343                      3,347
port buffers                                 263      993                      2,045
antenna diodes                                12    1,105                      1,153
tie cells                                    726    1,003                      3,907
spare cells                                  675    1,680                      4,380
placed standard cells                     11,396   30,863                     76,447
fill cells                                37,472   18,094                    167,982
decap cells                               13,067  440,026                    492,294
tap and endcap cells                           0        0                          0
macros                                         4        8                         24
================================  ==============  =======  =========================

Spare cells count as placed standard cells, as in sign-off's ``placed_cells`` figure (11,396 for the
partition in run rel11). Fill and decap are now separate rows. The partition's decap cells are placed
before detailed routing, and the top's come with its fill. ``make placed-cells-fails`` still fails on
its partition with ``spare_buffer_0``, since the spare rule takes only the names and masters of a group.
