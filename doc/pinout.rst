.. ============================================================================
.. pinout.rst
.. Pad order and pad cells of the Dufur-PM chip
.. ============================================================================

================
Dufur-PM pinout
================

1 Pad ring
==========

The die is 2419 µm square in the final layout of run E2 and carries a ring
of 63 pads: 42 signal pads, five VDD and five VSS core supply pads, and
eleven pad supply pads. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut30mA. The VDD and VSS pads (sg13g2_IOPadVdd, sg13g2_IOPadVss)
are the only feeds of the core power grid, and the IOVDD and IOVSS pads
(sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss) supply the pad drivers. The supply
pads of each side sit among its signal pads.

Each pad cell has a bond pad of its own (bondpad_70x70, named ``IO_BOND_`` and
the pad's instance name), placed outside the cell between the pad row and
the seal ring, on the same net. The corners hold sg13g2_Corner cells, and
the kit's I/O fillers close every gap between pads, so that the pad supply
rails run unbroken round the die. The dimensions of the ring are given in
the following table.

=================================  =====  ====
Quantity                           Value  Unit
=================================  =====  ====
Die side                           2419   µm
Pad row from the die edge          140    µm
Bond pad centre from the die edge  105    µm
Bond pad side                      70     µm
Pad cell along the side            80     µm
Pad cell depth                     180    µm
Corner cell                        180    µm
=================================  =====  ====

The pads of each side are counted in the following table.

=====  ==========================  ======  ===  ===  =====  =====  =====
Side   Interface                   Signal  VDD  VSS  IOVDD  IOVSS  Total
=====  ==========================  ======  ===  ===  =====  =====  =====
West   ADC                         15      1    1    1      1      19
North  Host input                  6       2    2    2      2      14
East   Output link                 17      1    1    1      1      21
South  Core clock, reset and test  4       1    1    1      2      9
=====  ==========================  ======  ===  ===  =====  =====  =====

The core, sized from the netlist, sets the die, which is derived in the
Dufur-PM floorplan and power grid document. A die set by the 21 east pads
alone would be 2320 µm wide. The centres below are those of run E2 and move
with the die.

2 Pad order
===========

Pads are numbered along each side from west to east on the north and south
sides, and from south to north on the west and east sides. The centre is the
middle of the pad cell along its side, in µm from the die's lower left
corner, and its bond pad is centred on the same line. Pad instances carry
the names below in the netlist. In test mode chain i shifts in on
adc_data[i] and out on out_data[i], as the test use column shows.

2.1 West side
-------------

The west side carries the ADC interface. adc_clk sits in the middle of the
data pads, so that the skew between the clock and its farthest data bit is
least.

===  ===============  =================  ============  ======  ==========  ======
No.  Instance         Cell               Signal        Dir     Test use    Centre
===  ===============  =================  ============  ======  ==========  ======
1    pad_west_vss0    sg13g2_IOPadVss    VSS           supply              367
2    pad_adc_data_0   sg13g2_IOPadIn     adc_data[0]   in      scan in 0   460
3    pad_adc_data_1   sg13g2_IOPadIn     adc_data[1]   in      scan in 1   554
4    pad_adc_data_2   sg13g2_IOPadIn     adc_data[2]   in      scan in 2   648
5    pad_adc_data_3   sg13g2_IOPadIn     adc_data[3]   in      scan in 3   741
6    pad_west_iovdd0  sg13g2_IOPadIOVdd  IOVDD         supply              835
7    pad_adc_data_4   sg13g2_IOPadIn     adc_data[4]   in      scan in 4   929
8    pad_adc_data_5   sg13g2_IOPadIn     adc_data[5]   in      scan in 5   1022
9    pad_adc_data_6   sg13g2_IOPadIn     adc_data[6]   in      scan in 6   1116
10   pad_adc_clk      sg13g2_IOPadIn     adc_clk       in                  1210
11   pad_adc_data_7   sg13g2_IOPadIn     adc_data[7]   in      scan in 7   1303
12   pad_adc_data_8   sg13g2_IOPadIn     adc_data[8]   in      scan in 8   1397
13   pad_adc_data_9   sg13g2_IOPadIn     adc_data[9]   in      scan in 9   1490
14   pad_west_iovss0  sg13g2_IOPadIOVss  IOVSS         supply              1584
15   pad_adc_data_10  sg13g2_IOPadIn     adc_data[10]  in      scan in 10  1678
16   pad_adc_data_11  sg13g2_IOPadIn     adc_data[11]  in      scan in 11  1771
17   pad_adc_data_12  sg13g2_IOPadIn     adc_data[12]  in      scan in 12  1865
18   pad_adc_data_13  sg13g2_IOPadIn     adc_data[13]  in      scan in 13  1959
19   pad_west_vdd0    sg13g2_IOPadVdd    VDD           supply              2052
===  ===============  =================  ============  ======  ==========  ======

2.2 North side
--------------

The north side carries the host input link. Its pads sit together at the
east end of the side, over the channel between the history macros and the
core's north-east corner that takes their nets into the core. The west part
of the side holds core supply pads.

===  ================  =================  ============  ======  ========  ======
No.  Instance          Cell               Signal        Dir     Test use  Centre
===  ================  =================  ============  ======  ========  ======
1    pad_north_vdd0    sg13g2_IOPadVdd    VDD           supply            412
2    pad_north_iovss0  sg13g2_IOPadIOVss  IOVSS         supply            597
3    pad_north_vss0    sg13g2_IOPadVss    VSS           supply            781
4    pad_north_iovdd0  sg13g2_IOPadIOVdd  IOVDD         supply            966
5    pad_north_vdd1    sg13g2_IOPadVdd    VDD           supply            1150
6    pad_north_vss1    sg13g2_IOPadVss    VSS           supply            1335
7    pad_north_iovdd1  sg13g2_IOPadIOVdd  IOVDD         supply            1469
8    pad_host_data_0   sg13g2_IOPadIn     host_data[0]  in                1553
9    pad_host_data_1   sg13g2_IOPadIn     host_data[1]  in                1637
10   pad_host_clk      sg13g2_IOPadIn     host_clk      in                1721
11   pad_host_data_2   sg13g2_IOPadIn     host_data[2]  in                1805
12   pad_host_data_3   sg13g2_IOPadIn     host_data[3]  in                1889
13   pad_host_valid    sg13g2_IOPadIn     host_valid    in                1973
14   pad_north_iovss1  sg13g2_IOPadIOVss  IOVSS         supply            2057
===  ================  =================  ============  ======  ========  ======

2.3 East side
-------------

The east side carries the output link at a pitch of about 85 µm. An IOVDD
and an IOVSS pad sit among the outputs for their switching current.

===  ===============  ===================  ============  ======  ===========  ======
No.  Instance         Cell                 Signal        Dir     Test use     Centre
===  ===============  ===================  ============  ======  ===========  ======
1    pad_east_vss0    sg13g2_IOPadVss      VSS           supply               362
2    pad_out_data_0   sg13g2_IOPadOut30mA  out_data[0]   out     scan out 0   447
3    pad_out_data_1   sg13g2_IOPadOut30mA  out_data[1]   out     scan out 1   532
4    pad_out_data_2   sg13g2_IOPadOut30mA  out_data[2]   out     scan out 2   617
5    pad_out_data_3   sg13g2_IOPadOut30mA  out_data[3]   out     scan out 3   701
6    pad_east_iovdd0  sg13g2_IOPadIOVdd    IOVDD         supply               786
7    pad_out_data_4   sg13g2_IOPadOut30mA  out_data[4]   out     scan out 4   871
8    pad_out_data_5   sg13g2_IOPadOut30mA  out_data[5]   out     scan out 5   955
9    pad_out_data_6   sg13g2_IOPadOut30mA  out_data[6]   out     scan out 6   1040
10   pad_out_data_7   sg13g2_IOPadOut30mA  out_data[7]   out     scan out 7   1125
11   pad_out_valid    sg13g2_IOPadOut30mA  out_valid     out                  1210
12   pad_out_data_8   sg13g2_IOPadOut30mA  out_data[8]   out     scan out 8   1294
13   pad_out_data_9   sg13g2_IOPadOut30mA  out_data[9]   out     scan out 9   1379
14   pad_out_data_10  sg13g2_IOPadOut30mA  out_data[10]  out     scan out 10  1464
15   pad_out_data_11  sg13g2_IOPadOut30mA  out_data[11]  out     scan out 11  1548
16   pad_east_iovss0  sg13g2_IOPadIOVss    IOVSS         supply               1633
17   pad_out_data_12  sg13g2_IOPadOut30mA  out_data[12]  out     scan out 12  1718
18   pad_out_data_13  sg13g2_IOPadOut30mA  out_data[13]  out     scan out 13  1803
19   pad_out_data_14  sg13g2_IOPadOut30mA  out_data[14]  out                  1887
20   pad_out_data_15  sg13g2_IOPadOut30mA  out_data[15]  out                  1972
21   pad_east_vdd0    sg13g2_IOPadVdd      VDD           supply               2057
===  ===============  ===================  ============  ======  ===========  ======

2.4 South side
--------------

The south side carries the core clock, the reset and the test pins. core_clk
is the middle pad, below the channel between the tone state macros that
takes the clock trunk to the core centre.

===  ================  =================  =========  ======  ========  ======
No.  Instance          Cell               Signal     Dir     Test use  Centre
===  ================  =================  =========  ======  ========  ======
1    pad_south_vss0    sg13g2_IOPadVss    VSS        supply            419
2    pad_south_iovdd0  sg13g2_IOPadIOVdd  IOVDD      supply            617
3    pad_south_iovss0  sg13g2_IOPadIOVss  IOVSS      supply            814
4    pad_test_mode     sg13g2_IOPadIn     test_mode  in                1012
5    pad_core_clk      sg13g2_IOPadIn     core_clk   in                1210
6    pad_rst_n         sg13g2_IOPadIn     rst_n      in                1407
7    pad_scan_en       sg13g2_IOPadIn     scan_en    in                1605
8    pad_south_iovss1  sg13g2_IOPadIOVss  IOVSS      supply            1803
9    pad_south_vdd0    sg13g2_IOPadVdd    VDD        supply            2000
===  ================  =================  =========  ======  ========  ======
