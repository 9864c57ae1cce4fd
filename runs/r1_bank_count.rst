R1, R2: bank count
==================

The plan sets BANKS between 5 and 9 to come nearest 85,000 placed cells,
and sign-off on the build machine fits about 110,000 synthesized cells in
one level. We synthesized the full RTL at the slow corner, flat, with
registers kept by name, at eight banks and at five.

=======  ========  =========  ===============  =====================
BANKS    Cells     Registers  Area (um2)       Source
=======  ========  =========  ===============  =====================
8 (R1)   156,235   34,455     50,325           synthesis report
5 (R2)   100,106   22,333     31,794           synthesis report
=======  ========  =========  ===============  =====================

From the two runs a bank is about 18,700 cells and 4,050 flops, and the
rest of the block about 6,600 cells. The plan's estimate was 9,500 cells
and 3,000 flops a bank. Most of the difference is in the match table's 24
full addresses with two compare ports, the release contexts and the beat
registers that keep a copy's two beats together.

Six banks would give about 119,000 cells, over what sign-off fits, so
BANKS is 5, which is also the legal value nearest 85,000. The block then
has 25 macros in place of 40. Lines and requests still spread over the
banks by line_address[7:0] mod 5. The floorplan and the specification
were redone for five banks.
