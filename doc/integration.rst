Integration
===========

Merapi-OFR is one flat hard macro, ``merapi_ofr``, in ASAP7. It takes 64 x 64 tiles of flow and
image gradients from the dense flow engine on two AXI4-Stream inputs at its west edge, and
returns the refined 56 x 56 interior of each tile on an AXI4-Stream output at its south edge,
towards a NoC stop across a channel. It is configured over APB at the north edge of its west
limb. The core runs on ``clk`` at 1.35 GHz and the APB bridge on ``pclk`` at 200 MHz. The
outline is an L, whose north-east notch holds the stereo engine's SRAM column.

Unless a table names another source, every figure here comes from the routed layout of run
``route-5`` (commit ``3e59487``) and from the hand-off views that ``make views`` wrote from it,
recorded in the run record of those views. The outline and the pins will move at the final
layout, and the tables are then written again from it.

Outline
-------

The die origin is the south-west corner of the bounding box, and the abstract's origin is the
same point.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - From (um)
     - To (um)
   * - bounding box
     - (0, 0)
     - (263.520, 288.900)
   * - notch, kept free on every layer
     - (184.464, 173.349)
     - (263.520, 288.900)
   * - west limb, full height
     - (0, 0)
     - (184.464, 288.900)
   * - south part, east of the limb
     - (184.464, 0)
     - (263.520, 173.349)

The bounding box is 76,131 um2 and the notch 9,135 um2, so the L covers 66,996 um2. The notch
takes 30.0 % of the width and 40.0 % of the height.

Pins
----

Every signal pin is a single shape at the outline, 0.084 um deep into the block and 0.024 um
wide. Pins on the west edge are on M4, and pins on the north and south edges on M5. The supply
pins are described under the power grid.

.. pin table begin

Ports by edge, from the routed layout of run ``route-5`` (written by
``scripts/views/pin_table.py``, ``make pin-table``). Positions are in um from the
south-west corner, along the edge, and bits of a bus are spread over the range.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 10 24 24

   * - Port
     - Edge
     - Layer
     - Pins
     - From
     - To
   * - ``s_grad_tdata``
     - west
     - M4
     - 128
     - 0.780
     - 13.548
   * - ``s_grad_tready``
     - west
     - M4
     - 1
     - 5.100
     - 5.100
   * - ``s_flow_tready``
     - west
     - M4
     - 1
     - 5.196
     - 5.196
   * - ``rst_n``
     - west
     - M4
     - 1
     - 5.292
     - 5.292
   * - ``s_flow_tvalid``
     - west
     - M4
     - 1
     - 7.884
     - 7.884
   * - ``s_grad_tvalid``
     - west
     - M4
     - 1
     - 9.036
     - 9.036
   * - ``s_flow_tuser``
     - west
     - M4
     - 9
     - 13.452
     - 18.156
   * - ``s_flow_tdata``
     - west
     - M4
     - 256
     - 13.644
     - 282.636
   * - ``s_grad_tuser``
     - west
     - M4
     - 9
     - 14.796
     - 18.540
   * - ``s_grad_tlast``
     - west
     - M4
     - 1
     - 15.468
     - 15.468
   * - ``s_flow_tlast``
     - west
     - M4
     - 1
     - 17.388
     - 17.388
   * - ``clk``
     - west
     - M4
     - 1
     - 128.172
     - 128.172
   * - ``apb_paddr``
     - north
     - M5
     - 12
     - 14.028
     - 69.420
   * - ``apb_prdata``
     - north
     - M5
     - 32
     - 14.316
     - 36.108
   * - ``scan_in``
     - north
     - M5
     - 32
     - 14.892
     - 71.532
   * - ``scan_out``
     - north
     - M5
     - 32
     - 14.988
     - 18.540
   * - ``apb_pwrite``
     - north
     - M5
     - 1
     - 30.540
     - 30.540
   * - ``apb_pwdata``
     - north
     - M5
     - 32
     - 30.636
     - 37.164
   * - ``apb_pslverr``
     - north
     - M5
     - 1
     - 32.172
     - 32.172
   * - ``apb_pstrb``
     - north
     - M5
     - 4
     - 33.516
     - 36.204
   * - ``apb_psel``
     - north
     - M5
     - 1
     - 34.572
     - 34.572
   * - ``apb_pready``
     - north
     - M5
     - 1
     - 35.436
     - 35.436
   * - ``pclk``
     - north
     - M5
     - 1
     - 37.260
     - 37.260
   * - ``presetn``
     - north
     - M5
     - 1
     - 37.356
     - 37.356
   * - ``test_mode``
     - north
     - M5
     - 1
     - 41.196
     - 41.196
   * - ``scan_en``
     - north
     - M5
     - 1
     - 53.772
     - 53.772
   * - ``apb_penable``
     - north
     - M5
     - 1
     - 66.252
     - 66.252
   * - ``m_out_tlast``
     - south
     - M5
     - 1
     - 104.844
     - 104.844
   * - ``m_out_tready``
     - south
     - M5
     - 1
     - 104.940
     - 104.940
   * - ``m_out_tuser``
     - south
     - M5
     - 9
     - 105.036
     - 149.004
   * - ``m_out_tvalid``
     - south
     - M5
     - 1
     - 105.132
     - 105.132
   * - ``m_out_tdata``
     - south
     - M5
     - 256
     - 105.708
     - 151.116

Every pin, by edge and position:

.. csv-table::
   :header: Edge, Position, Pin, Layer
   :widths: 15 20 45 20

   west, 0.780, ``s_grad_tdata[0]``, M4
   west, 0.876, ``s_grad_tdata[92]``, M4
   west, 0.972, ``s_grad_tdata[93]``, M4
   west, 1.068, ``s_grad_tdata[9]``, M4
   west, 1.164, ``s_grad_tdata[8]``, M4
   west, 1.260, ``s_grad_tdata[89]``, M4
   west, 1.356, ``s_grad_tdata[103]``, M4
   west, 1.452, ``s_grad_tdata[100]``, M4
   west, 1.548, ``s_grad_tdata[102]``, M4
   west, 1.644, ``s_grad_tdata[101]``, M4
   west, 1.740, ``s_grad_tdata[15]``, M4
   west, 1.836, ``s_grad_tdata[35]``, M4
   west, 1.932, ``s_grad_tdata[1]``, M4
   west, 2.028, ``s_grad_tdata[33]``, M4
   west, 2.124, ``s_grad_tdata[28]``, M4
   west, 2.220, ``s_grad_tdata[14]``, M4
   west, 2.316, ``s_grad_tdata[119]``, M4
   west, 2.412, ``s_grad_tdata[11]``, M4
   west, 2.508, ``s_grad_tdata[83]``, M4
   west, 2.604, ``s_grad_tdata[81]``, M4
   west, 2.700, ``s_grad_tdata[82]``, M4
   west, 2.796, ``s_grad_tdata[122]``, M4
   west, 2.892, ``s_grad_tdata[76]``, M4
   west, 2.988, ``s_grad_tdata[123]``, M4
   west, 3.084, ``s_grad_tdata[17]``, M4
   west, 3.180, ``s_grad_tdata[27]``, M4
   west, 3.276, ``s_grad_tdata[104]``, M4
   west, 3.372, ``s_grad_tdata[86]``, M4
   west, 3.468, ``s_grad_tdata[69]``, M4
   west, 3.564, ``s_grad_tdata[66]``, M4
   west, 3.660, ``s_grad_tdata[96]``, M4
   west, 3.756, ``s_grad_tdata[73]``, M4
   west, 3.852, ``s_grad_tdata[87]``, M4
   west, 3.948, ``s_grad_tdata[97]``, M4
   west, 4.044, ``s_grad_tdata[6]``, M4
   west, 4.140, ``s_grad_tdata[29]``, M4
   west, 4.236, ``s_grad_tdata[24]``, M4
   west, 4.332, ``s_grad_tdata[91]``, M4
   west, 4.428, ``s_grad_tdata[99]``, M4
   west, 4.524, ``s_grad_tdata[26]``, M4
   west, 4.620, ``s_grad_tdata[124]``, M4
   west, 4.716, ``s_grad_tdata[125]``, M4
   west, 4.812, ``s_grad_tdata[54]``, M4
   west, 4.908, ``s_grad_tdata[36]``, M4
   west, 5.004, ``s_grad_tdata[55]``, M4
   west, 5.100, ``s_grad_tready``, M4
   west, 5.196, ``s_flow_tready``, M4
   west, 5.292, ``rst_n``, M4
   west, 5.388, ``s_grad_tdata[16]``, M4
   west, 5.484, ``s_grad_tdata[68]``, M4
   west, 5.580, ``s_grad_tdata[113]``, M4
   west, 5.676, ``s_grad_tdata[118]``, M4
   west, 5.772, ``s_grad_tdata[107]``, M4
   west, 5.868, ``s_grad_tdata[80]``, M4
   west, 5.964, ``s_grad_tdata[88]``, M4
   west, 6.060, ``s_grad_tdata[106]``, M4
   west, 6.156, ``s_grad_tdata[109]``, M4
   west, 6.252, ``s_grad_tdata[48]``, M4
   west, 6.348, ``s_grad_tdata[22]``, M4
   west, 6.444, ``s_grad_tdata[41]``, M4
   west, 6.540, ``s_grad_tdata[49]``, M4
   west, 6.636, ``s_grad_tdata[116]``, M4
   west, 6.732, ``s_grad_tdata[126]``, M4
   west, 6.828, ``s_grad_tdata[39]``, M4
   west, 6.924, ``s_grad_tdata[19]``, M4
   west, 7.020, ``s_grad_tdata[58]``, M4
   west, 7.116, ``s_grad_tdata[30]``, M4
   west, 7.212, ``s_grad_tdata[50]``, M4
   west, 7.308, ``s_grad_tdata[70]``, M4
   west, 7.404, ``s_grad_tdata[40]``, M4
   west, 7.500, ``s_grad_tdata[51]``, M4
   west, 7.596, ``s_grad_tdata[38]``, M4
   west, 7.692, ``s_grad_tdata[4]``, M4
   west, 7.788, ``s_grad_tdata[53]``, M4
   west, 7.884, ``s_flow_tvalid``, M4
   west, 7.980, ``s_grad_tdata[98]``, M4
   west, 8.076, ``s_grad_tdata[25]``, M4
   west, 8.172, ``s_grad_tdata[37]``, M4
   west, 8.268, ``s_grad_tdata[105]``, M4
   west, 8.364, ``s_grad_tdata[114]``, M4
   west, 8.460, ``s_grad_tdata[32]``, M4
   west, 8.556, ``s_grad_tdata[115]``, M4
   west, 8.652, ``s_grad_tdata[57]``, M4
   west, 8.748, ``s_grad_tdata[108]``, M4
   west, 8.844, ``s_grad_tdata[23]``, M4
   west, 8.940, ``s_grad_tdata[117]``, M4
   west, 9.036, ``s_grad_tvalid``, M4
   west, 9.132, ``s_grad_tdata[112]``, M4
   west, 9.228, ``s_grad_tdata[31]``, M4
   west, 9.324, ``s_grad_tdata[60]``, M4
   west, 9.420, ``s_grad_tdata[2]``, M4
   west, 9.516, ``s_grad_tdata[45]``, M4
   west, 9.612, ``s_grad_tdata[78]``, M4
   west, 9.708, ``s_grad_tdata[61]``, M4
   west, 9.804, ``s_grad_tdata[95]``, M4
   west, 9.900, ``s_grad_tdata[43]``, M4
   west, 9.996, ``s_grad_tdata[71]``, M4
   west, 10.092, ``s_grad_tdata[84]``, M4
   west, 10.188, ``s_grad_tdata[7]``, M4
   west, 10.284, ``s_grad_tdata[90]``, M4
   west, 10.380, ``s_grad_tdata[3]``, M4
   west, 10.476, ``s_grad_tdata[77]``, M4
   west, 10.572, ``s_grad_tdata[94]``, M4
   west, 10.668, ``s_grad_tdata[42]``, M4
   west, 10.764, ``s_grad_tdata[47]``, M4
   west, 10.860, ``s_grad_tdata[62]``, M4
   west, 10.956, ``s_grad_tdata[13]``, M4
   west, 11.052, ``s_grad_tdata[44]``, M4
   west, 11.148, ``s_grad_tdata[12]``, M4
   west, 11.244, ``s_grad_tdata[20]``, M4
   west, 11.340, ``s_grad_tdata[120]``, M4
   west, 11.436, ``s_grad_tdata[67]``, M4
   west, 11.532, ``s_grad_tdata[64]``, M4
   west, 11.628, ``s_grad_tdata[18]``, M4
   west, 11.724, ``s_grad_tdata[79]``, M4
   west, 11.820, ``s_grad_tdata[111]``, M4
   west, 11.916, ``s_grad_tdata[10]``, M4
   west, 12.012, ``s_grad_tdata[21]``, M4
   west, 12.108, ``s_grad_tdata[65]``, M4
   west, 12.204, ``s_grad_tdata[59]``, M4
   west, 12.300, ``s_grad_tdata[75]``, M4
   west, 12.396, ``s_grad_tdata[127]``, M4
   west, 12.492, ``s_grad_tdata[34]``, M4
   west, 12.588, ``s_grad_tdata[121]``, M4
   west, 12.684, ``s_grad_tdata[110]``, M4
   west, 12.780, ``s_grad_tdata[85]``, M4
   west, 12.876, ``s_grad_tdata[72]``, M4
   west, 12.972, ``s_grad_tdata[63]``, M4
   west, 13.068, ``s_grad_tdata[46]``, M4
   west, 13.164, ``s_grad_tdata[56]``, M4
   west, 13.260, ``s_grad_tdata[52]``, M4
   west, 13.356, ``s_grad_tdata[5]``, M4
   west, 13.452, ``s_flow_tuser[0]``, M4
   west, 13.548, ``s_grad_tdata[74]``, M4
   west, 13.644, ``s_flow_tdata[222]``, M4
   west, 13.740, ``s_flow_tdata[95]``, M4
   west, 13.836, ``s_flow_tdata[94]``, M4
   west, 13.932, ``s_flow_tuser[7]``, M4
   west, 14.028, ``s_flow_tuser[8]``, M4
   west, 14.124, ``s_flow_tdata[188]``, M4
   west, 14.220, ``s_flow_tdata[190]``, M4
   west, 14.316, ``s_flow_tdata[218]``, M4
   west, 14.412, ``s_flow_tdata[30]``, M4
   west, 14.508, ``s_flow_tdata[127]``, M4
   west, 14.604, ``s_flow_tdata[220]``, M4
   west, 14.700, ``s_flow_tdata[191]``, M4
   west, 14.796, ``s_grad_tuser[6]``, M4
   west, 14.892, ``s_flow_tdata[123]``, M4
   west, 14.988, ``s_grad_tuser[8]``, M4
   west, 15.084, ``s_flow_tdata[31]``, M4
   west, 15.180, ``s_flow_tdata[159]``, M4
   west, 15.276, ``s_grad_tuser[2]``, M4
   west, 15.372, ``s_flow_tuser[1]``, M4
   west, 15.468, ``s_grad_tlast``, M4
   west, 15.564, ``s_grad_tuser[4]``, M4
   west, 15.660, ``s_flow_tuser[5]``, M4
   west, 15.756, ``s_flow_tdata[223]``, M4
   west, 15.852, ``s_flow_tuser[6]``, M4
   west, 15.948, ``s_flow_tdata[219]``, M4
   west, 16.044, ``s_flow_tdata[155]``, M4
   west, 16.140, ``s_flow_tdata[126]``, M4
   west, 16.236, ``s_flow_tuser[2]``, M4
   west, 16.332, ``s_flow_tuser[3]``, M4
   west, 16.428, ``s_flow_tdata[27]``, M4
   west, 16.524, ``s_flow_tdata[221]``, M4
   west, 16.620, ``s_flow_tdata[28]``, M4
   west, 16.716, ``s_flow_tdata[187]``, M4
   west, 16.812, ``s_flow_tdata[124]``, M4
   west, 16.908, ``s_flow_tdata[62]``, M4
   west, 17.004, ``s_flow_tdata[63]``, M4
   west, 17.100, ``s_flow_tdata[158]``, M4
   west, 17.196, ``s_grad_tuser[0]``, M4
   west, 17.292, ``s_flow_tdata[60]``, M4
   west, 17.388, ``s_flow_tlast``, M4
   west, 17.484, ``s_flow_tdata[91]``, M4
   west, 17.580, ``s_flow_tdata[255]``, M4
   west, 17.676, ``s_flow_tdata[252]``, M4
   west, 17.772, ``s_grad_tuser[3]``, M4
   west, 17.868, ``s_flow_tdata[59]``, M4
   west, 17.964, ``s_grad_tuser[1]``, M4
   west, 18.060, ``s_grad_tuser[7]``, M4
   west, 18.156, ``s_flow_tuser[4]``, M4
   west, 18.252, ``s_flow_tdata[73]``, M4
   west, 18.348, ``s_flow_tdata[156]``, M4
   west, 18.444, ``s_flow_tdata[92]``, M4
   west, 18.540, ``s_grad_tuser[5]``, M4
   west, 18.636, ``s_flow_tdata[9]``, M4
   west, 18.732, ``s_flow_tdata[251]``, M4
   west, 18.828, ``s_flow_tdata[150]``, M4
   west, 78.828, ``s_flow_tdata[120]``, M4
   west, 79.500, ``s_flow_tdata[37]``, M4
   west, 81.036, ``s_flow_tdata[161]``, M4
   west, 81.900, ``s_flow_tdata[111]``, M4
   west, 82.092, ``s_flow_tdata[152]``, M4
   west, 82.572, ``s_flow_tdata[24]``, M4
   west, 82.764, ``s_flow_tdata[112]``, M4
   west, 82.860, ``s_flow_tdata[69]``, M4
   west, 82.956, ``s_flow_tdata[240]``, M4
   west, 83.052, ``s_flow_tdata[165]``, M4
   west, 83.148, ``s_flow_tdata[90]``, M4
   west, 83.628, ``s_flow_tdata[83]``, M4
   west, 83.724, ``s_flow_tdata[143]``, M4
   west, 83.820, ``s_flow_tdata[101]``, M4
   west, 83.916, ``s_flow_tdata[29]``, M4
   west, 84.012, ``s_flow_tdata[185]``, M4
   west, 84.108, ``s_flow_tdata[79]``, M4
   west, 84.204, ``s_flow_tdata[216]``, M4
   west, 84.300, ``s_flow_tdata[179]``, M4
   west, 84.396, ``s_flow_tdata[217]``, M4
   west, 84.492, ``s_flow_tdata[208]``, M4
   west, 84.588, ``s_flow_tdata[231]``, M4
   west, 84.684, ``s_flow_tdata[243]``, M4
   west, 84.780, ``s_flow_tdata[89]``, M4
   west, 84.876, ``s_flow_tdata[172]``, M4
   west, 85.068, ``s_flow_tdata[175]``, M4
   west, 85.260, ``s_flow_tdata[144]``, M4
   west, 85.452, ``s_flow_tdata[129]``, M4
   west, 86.124, ``s_flow_tdata[48]``, M4
   west, 90.828, ``s_flow_tdata[121]``, M4
   west, 93.324, ``s_flow_tdata[56]``, M4
   west, 128.172, ``clk``, M4
   west, 162.636, ``s_flow_tdata[42]``, M4
   west, 162.732, ``s_flow_tdata[107]``, M4
   west, 162.828, ``s_flow_tdata[236]``, M4
   west, 162.924, ``s_flow_tdata[180]``, M4
   west, 163.020, ``s_flow_tdata[214]``, M4
   west, 163.116, ``s_flow_tdata[45]``, M4
   west, 163.212, ``s_flow_tdata[201]``, M4
   west, 163.308, ``s_flow_tdata[139]``, M4
   west, 163.404, ``s_flow_tdata[19]``, M4
   west, 163.500, ``s_flow_tdata[147]``, M4
   west, 163.596, ``s_flow_tdata[68]``, M4
   west, 163.692, ``s_flow_tdata[41]``, M4
   west, 163.788, ``s_flow_tdata[196]``, M4
   west, 163.884, ``s_flow_tdata[76]``, M4
   west, 163.980, ``s_flow_tdata[181]``, M4
   west, 164.076, ``s_flow_tdata[239]``, M4
   west, 164.172, ``s_flow_tdata[104]``, M4
   west, 164.268, ``s_flow_tdata[170]``, M4
   west, 164.364, ``s_flow_tdata[102]``, M4
   west, 164.460, ``s_flow_tdata[134]``, M4
   west, 164.556, ``s_flow_tdata[51]``, M4
   west, 164.652, ``s_flow_tdata[36]``, M4
   west, 164.748, ``s_flow_tdata[233]``, M4
   west, 164.844, ``s_flow_tdata[207]``, M4
   west, 164.940, ``s_flow_tdata[235]``, M4
   west, 165.036, ``s_flow_tdata[54]``, M4
   west, 165.132, ``s_flow_tdata[225]``, M4
   west, 165.228, ``s_flow_tdata[162]``, M4
   west, 165.324, ``s_flow_tdata[74]``, M4
   west, 165.420, ``s_flow_tdata[119]``, M4
   west, 165.516, ``s_flow_tdata[202]``, M4
   west, 165.612, ``s_flow_tdata[49]``, M4
   west, 165.708, ``s_flow_tdata[47]``, M4
   west, 165.804, ``s_flow_tdata[118]``, M4
   west, 165.900, ``s_flow_tdata[103]``, M4
   west, 165.996, ``s_flow_tdata[14]``, M4
   west, 166.092, ``s_flow_tdata[198]``, M4
   west, 166.188, ``s_flow_tdata[10]``, M4
   west, 166.284, ``s_flow_tdata[52]``, M4
   west, 166.380, ``s_flow_tdata[38]``, M4
   west, 166.476, ``s_flow_tdata[22]``, M4
   west, 166.572, ``s_flow_tdata[117]``, M4
   west, 166.668, ``s_flow_tdata[2]``, M4
   west, 166.764, ``s_flow_tdata[108]``, M4
   west, 166.860, ``s_flow_tdata[164]``, M4
   west, 166.956, ``s_flow_tdata[245]``, M4
   west, 167.052, ``s_flow_tdata[199]``, M4
   west, 167.148, ``s_flow_tdata[55]``, M4
   west, 167.244, ``s_flow_tdata[3]``, M4
   west, 167.340, ``s_flow_tdata[6]``, M4
   west, 167.436, ``s_flow_tdata[211]``, M4
   west, 167.532, ``s_flow_tdata[4]``, M4
   west, 167.628, ``s_flow_tdata[149]``, M4
   west, 167.724, ``s_flow_tdata[70]``, M4
   west, 167.820, ``s_flow_tdata[72]``, M4
   west, 167.916, ``s_flow_tdata[20]``, M4
   west, 168.012, ``s_flow_tdata[171]``, M4
   west, 168.108, ``s_flow_tdata[43]``, M4
   west, 168.204, ``s_flow_tdata[114]``, M4
   west, 168.300, ``s_flow_tdata[136]``, M4
   west, 168.396, ``s_flow_tdata[230]``, M4
   west, 168.492, ``s_flow_tdata[228]``, M4
   west, 168.588, ``s_flow_tdata[176]``, M4
   west, 168.684, ``s_flow_tdata[16]``, M4
   west, 168.780, ``s_flow_tdata[7]``, M4
   west, 168.876, ``s_flow_tdata[128]``, M4
   west, 168.972, ``s_flow_tdata[229]``, M4
   west, 169.068, ``s_flow_tdata[227]``, M4
   west, 169.164, ``s_flow_tdata[174]``, M4
   west, 169.260, ``s_flow_tdata[96]``, M4
   west, 169.356, ``s_flow_tdata[244]``, M4
   west, 169.452, ``s_flow_tdata[193]``, M4
   west, 169.548, ``s_flow_tdata[35]``, M4
   west, 169.644, ``s_flow_tdata[212]``, M4
   west, 169.740, ``s_flow_tdata[23]``, M4
   west, 169.836, ``s_flow_tdata[182]``, M4
   west, 169.932, ``s_flow_tdata[82]``, M4
   west, 170.028, ``s_flow_tdata[203]``, M4
   west, 170.124, ``s_flow_tdata[66]``, M4
   west, 170.220, ``s_flow_tdata[21]``, M4
   west, 170.316, ``s_flow_tdata[109]``, M4
   west, 170.412, ``s_flow_tdata[71]``, M4
   west, 170.508, ``s_flow_tdata[15]``, M4
   west, 170.604, ``s_flow_tdata[226]``, M4
   west, 170.700, ``s_flow_tdata[132]``, M4
   west, 170.796, ``s_flow_tdata[50]``, M4
   west, 170.892, ``s_flow_tdata[167]``, M4
   west, 170.988, ``s_flow_tdata[113]``, M4
   west, 171.084, ``s_flow_tdata[115]``, M4
   west, 171.180, ``s_flow_tdata[224]``, M4
   west, 171.276, ``s_flow_tdata[142]``, M4
   west, 171.372, ``s_flow_tdata[148]``, M4
   west, 171.468, ``s_flow_tdata[5]``, M4
   west, 171.564, ``s_flow_tdata[80]``, M4
   west, 171.660, ``s_flow_tdata[169]``, M4
   west, 171.756, ``s_flow_tdata[195]``, M4
   west, 171.852, ``s_flow_tdata[204]``, M4
   west, 171.948, ``s_flow_tdata[166]``, M4
   west, 172.044, ``s_flow_tdata[241]``, M4
   west, 172.140, ``s_flow_tdata[44]``, M4
   west, 172.236, ``s_flow_tdata[163]``, M4
   west, 172.332, ``s_flow_tdata[178]``, M4
   west, 172.428, ``s_flow_tdata[65]``, M4
   west, 172.524, ``s_flow_tdata[81]``, M4
   west, 172.620, ``s_flow_tdata[85]``, M4
   west, 172.716, ``s_flow_tdata[210]``, M4
   west, 172.812, ``s_flow_tdata[100]``, M4
   west, 172.908, ``s_flow_tdata[242]``, M4
   west, 173.004, ``s_flow_tdata[1]``, M4
   west, 173.100, ``s_flow_tdata[146]``, M4
   west, 173.196, ``s_flow_tdata[99]``, M4
   west, 173.292, ``s_flow_tdata[75]``, M4
   west, 173.388, ``s_flow_tdata[138]``, M4
   west, 173.484, ``s_flow_tdata[247]``, M4
   west, 173.580, ``s_flow_tdata[106]``, M4
   west, 173.676, ``s_flow_tdata[105]``, M4
   west, 173.772, ``s_flow_tdata[192]``, M4
   west, 173.868, ``s_flow_tdata[168]``, M4
   west, 173.964, ``s_flow_tdata[140]``, M4
   west, 174.060, ``s_flow_tdata[116]``, M4
   west, 174.156, ``s_flow_tdata[213]``, M4
   west, 174.252, ``s_flow_tdata[40]``, M4
   west, 174.348, ``s_flow_tdata[78]``, M4
   west, 174.444, ``s_flow_tdata[197]``, M4
   west, 174.540, ``s_flow_tdata[39]``, M4
   west, 174.636, ``s_flow_tdata[194]``, M4
   west, 174.732, ``s_flow_tdata[238]``, M4
   west, 174.828, ``s_flow_tdata[133]``, M4
   west, 174.924, ``s_flow_tdata[151]``, M4
   west, 175.020, ``s_flow_tdata[32]``, M4
   west, 175.116, ``s_flow_tdata[77]``, M4
   west, 175.212, ``s_flow_tdata[46]``, M4
   west, 175.308, ``s_flow_tdata[53]``, M4
   west, 175.404, ``s_flow_tdata[33]``, M4
   west, 175.500, ``s_flow_tdata[8]``, M4
   west, 175.596, ``s_flow_tdata[137]``, M4
   west, 175.692, ``s_flow_tdata[34]``, M4
   west, 175.788, ``s_flow_tdata[246]``, M4
   west, 175.884, ``s_flow_tdata[67]``, M4
   west, 175.980, ``s_flow_tdata[254]``, M4
   west, 176.076, ``s_flow_tdata[110]``, M4
   west, 176.172, ``s_flow_tdata[135]``, M4
   west, 176.268, ``s_flow_tdata[11]``, M4
   west, 176.364, ``s_flow_tdata[130]``, M4
   west, 176.460, ``s_flow_tdata[87]``, M4
   west, 176.556, ``s_flow_tdata[98]``, M4
   west, 176.652, ``s_flow_tdata[234]``, M4
   west, 176.844, ``s_flow_tdata[18]``, M4
   west, 177.324, ``s_flow_tdata[232]``, M4
   west, 177.516, ``s_flow_tdata[84]``, M4
   west, 178.380, ``s_flow_tdata[12]``, M4
   west, 183.756, ``s_flow_tdata[249]``, M4
   west, 184.812, ``s_flow_tdata[248]``, M4
   west, 238.668, ``s_flow_tdata[200]``, M4
   west, 247.788, ``s_flow_tdata[13]``, M4
   west, 248.652, ``s_flow_tdata[237]``, M4
   west, 252.300, ``s_flow_tdata[209]``, M4
   west, 254.028, ``s_flow_tdata[145]``, M4
   west, 254.316, ``s_flow_tdata[189]``, M4
   west, 255.084, ``s_flow_tdata[25]``, M4
   west, 256.236, ``s_flow_tdata[250]``, M4
   west, 256.332, ``s_flow_tdata[183]``, M4
   west, 257.772, ``s_flow_tdata[253]``, M4
   west, 257.964, ``s_flow_tdata[58]``, M4
   west, 258.540, ``s_flow_tdata[184]``, M4
   west, 259.788, ``s_flow_tdata[173]``, M4
   west, 267.180, ``s_flow_tdata[141]``, M4
   west, 268.908, ``s_flow_tdata[131]``, M4
   west, 269.292, ``s_flow_tdata[157]``, M4
   west, 271.020, ``s_flow_tdata[206]``, M4
   west, 271.404, ``s_flow_tdata[93]``, M4
   west, 272.076, ``s_flow_tdata[88]``, M4
   west, 273.708, ``s_flow_tdata[86]``, M4
   west, 274.092, ``s_flow_tdata[122]``, M4
   west, 274.284, ``s_flow_tdata[205]``, M4
   west, 274.380, ``s_flow_tdata[17]``, M4
   west, 274.476, ``s_flow_tdata[64]``, M4
   west, 275.244, ``s_flow_tdata[97]``, M4
   west, 275.340, ``s_flow_tdata[153]``, M4
   west, 276.684, ``s_flow_tdata[61]``, M4
   west, 277.356, ``s_flow_tdata[215]``, M4
   west, 277.452, ``s_flow_tdata[160]``, M4
   west, 279.564, ``s_flow_tdata[177]``, M4
   west, 280.140, ``s_flow_tdata[125]``, M4
   west, 280.236, ``s_flow_tdata[186]``, M4
   west, 281.292, ``s_flow_tdata[57]``, M4
   west, 282.348, ``s_flow_tdata[154]``, M4
   west, 282.444, ``s_flow_tdata[0]``, M4
   west, 282.636, ``s_flow_tdata[26]``, M4
   north, 14.028, ``apb_paddr[10]``, M5
   north, 14.124, ``apb_paddr[11]``, M5
   north, 14.220, ``apb_paddr[8]``, M5
   north, 14.316, ``apb_prdata[15]``, M5
   north, 14.412, ``apb_prdata[16]``, M5
   north, 14.508, ``apb_prdata[18]``, M5
   north, 14.604, ``apb_prdata[22]``, M5
   north, 14.700, ``apb_prdata[23]``, M5
   north, 14.796, ``apb_prdata[24]``, M5
   north, 14.892, ``scan_in[0]``, M5
   north, 14.988, ``scan_out[0]``, M5
   north, 15.084, ``scan_out[10]``, M5
   north, 15.180, ``scan_out[11]``, M5
   north, 15.276, ``scan_out[12]``, M5
   north, 15.372, ``scan_out[13]``, M5
   north, 15.468, ``scan_out[14]``, M5
   north, 15.564, ``scan_out[15]``, M5
   north, 15.660, ``scan_out[16]``, M5
   north, 15.756, ``scan_out[17]``, M5
   north, 15.852, ``scan_out[18]``, M5
   north, 15.948, ``scan_out[19]``, M5
   north, 16.044, ``scan_out[1]``, M5
   north, 16.140, ``scan_out[20]``, M5
   north, 16.236, ``scan_out[21]``, M5
   north, 16.332, ``scan_out[22]``, M5
   north, 16.716, ``scan_out[23]``, M5
   north, 16.812, ``scan_out[24]``, M5
   north, 16.908, ``scan_out[25]``, M5
   north, 17.004, ``scan_out[26]``, M5
   north, 17.100, ``scan_out[27]``, M5
   north, 17.196, ``scan_out[28]``, M5
   north, 17.292, ``scan_out[29]``, M5
   north, 17.388, ``apb_paddr[6]``, M5
   north, 17.484, ``apb_paddr[9]``, M5
   north, 17.580, ``apb_paddr[7]``, M5
   north, 17.676, ``scan_out[2]``, M5
   north, 17.772, ``scan_out[30]``, M5
   north, 17.868, ``scan_out[31]``, M5
   north, 17.964, ``scan_out[3]``, M5
   north, 18.060, ``scan_out[4]``, M5
   north, 18.156, ``scan_out[5]``, M5
   north, 18.252, ``scan_out[6]``, M5
   north, 18.348, ``scan_out[7]``, M5
   north, 18.444, ``scan_out[8]``, M5
   north, 18.540, ``scan_out[9]``, M5
   north, 26.508, ``apb_prdata[20]``, M5
   north, 29.484, ``apb_prdata[10]``, M5
   north, 30.348, ``scan_in[3]``, M5
   north, 30.444, ``scan_in[2]``, M5
   north, 30.540, ``apb_pwrite``, M5
   north, 30.636, ``apb_pwdata[9]``, M5
   north, 30.732, ``apb_pwdata[8]``, M5
   north, 30.828, ``apb_pwdata[29]``, M5
   north, 30.924, ``apb_pwdata[27]``, M5
   north, 31.020, ``apb_pwdata[24]``, M5
   north, 31.116, ``apb_pwdata[23]``, M5
   north, 31.212, ``apb_pwdata[21]``, M5
   north, 31.308, ``apb_pwdata[1]``, M5
   north, 31.404, ``apb_pwdata[18]``, M5
   north, 31.500, ``apb_pwdata[15]``, M5
   north, 31.596, ``apb_pwdata[14]``, M5
   north, 31.692, ``apb_prdata[21]``, M5
   north, 31.788, ``apb_pwdata[13]``, M5
   north, 31.884, ``apb_pwdata[12]``, M5
   north, 31.980, ``apb_pwdata[11]``, M5
   north, 32.076, ``apb_pwdata[10]``, M5
   north, 32.172, ``apb_pslverr``, M5
   north, 32.268, ``apb_prdata[8]``, M5
   north, 32.364, ``apb_prdata[3]``, M5
   north, 32.460, ``apb_prdata[30]``, M5
   north, 32.556, ``apb_prdata[11]``, M5
   north, 32.844, ``apb_prdata[2]``, M5
   north, 32.940, ``apb_prdata[26]``, M5
   north, 33.036, ``apb_prdata[14]``, M5
   north, 33.132, ``apb_prdata[28]``, M5
   north, 33.228, ``apb_prdata[1]``, M5
   north, 33.324, ``apb_prdata[17]``, M5
   north, 33.420, ``apb_prdata[0]``, M5
   north, 33.516, ``apb_pstrb[1]``, M5
   north, 33.612, ``apb_prdata[9]``, M5
   north, 33.708, ``apb_prdata[25]``, M5
   north, 33.804, ``apb_pwdata[30]``, M5
   north, 33.900, ``apb_prdata[27]``, M5
   north, 33.996, ``apb_prdata[12]``, M5
   north, 34.092, ``apb_pstrb[2]``, M5
   north, 34.188, ``apb_pwdata[25]``, M5
   north, 34.284, ``apb_pwdata[28]``, M5
   north, 34.380, ``apb_pwdata[3]``, M5
   north, 34.476, ``apb_pwdata[0]``, M5
   north, 34.572, ``apb_psel``, M5
   north, 34.668, ``apb_pstrb[3]``, M5
   north, 34.764, ``apb_pwdata[16]``, M5
   north, 34.860, ``apb_paddr[3]``, M5
   north, 34.956, ``apb_paddr[4]``, M5
   north, 35.052, ``apb_prdata[19]``, M5
   north, 35.148, ``apb_prdata[4]``, M5
   north, 35.244, ``apb_prdata[5]``, M5
   north, 35.340, ``apb_prdata[7]``, M5
   north, 35.436, ``apb_pready``, M5
   north, 35.532, ``apb_prdata[6]``, M5
   north, 35.628, ``apb_pwdata[17]``, M5
   north, 35.724, ``apb_prdata[13]``, M5
   north, 35.820, ``apb_prdata[31]``, M5
   north, 35.916, ``apb_paddr[2]``, M5
   north, 36.012, ``apb_paddr[5]``, M5
   north, 36.108, ``apb_prdata[29]``, M5
   north, 36.204, ``apb_pstrb[0]``, M5
   north, 36.300, ``apb_pwdata[19]``, M5
   north, 36.396, ``apb_pwdata[20]``, M5
   north, 36.492, ``apb_pwdata[22]``, M5
   north, 36.588, ``apb_pwdata[26]``, M5
   north, 36.684, ``apb_pwdata[2]``, M5
   north, 36.780, ``apb_pwdata[31]``, M5
   north, 36.876, ``apb_pwdata[4]``, M5
   north, 36.972, ``apb_pwdata[5]``, M5
   north, 37.068, ``apb_pwdata[6]``, M5
   north, 37.164, ``apb_pwdata[7]``, M5
   north, 37.260, ``pclk``, M5
   north, 37.356, ``presetn``, M5
   north, 37.452, ``scan_in[1]``, M5
   north, 41.196, ``test_mode``, M5
   north, 42.636, ``scan_in[6]``, M5
   north, 44.364, ``scan_in[5]``, M5
   north, 46.668, ``scan_in[4]``, M5
   north, 53.772, ``scan_en``, M5
   north, 59.436, ``scan_in[7]``, M5
   north, 59.532, ``scan_in[8]``, M5
   north, 61.548, ``scan_in[9]``, M5
   north, 66.252, ``apb_penable``, M5
   north, 69.324, ``apb_paddr[1]``, M5
   north, 69.420, ``apb_paddr[0]``, M5
   north, 69.516, ``scan_in[31]``, M5
   north, 69.612, ``scan_in[30]``, M5
   north, 69.708, ``scan_in[29]``, M5
   north, 69.804, ``scan_in[28]``, M5
   north, 69.900, ``scan_in[27]``, M5
   north, 69.996, ``scan_in[26]``, M5
   north, 70.092, ``scan_in[25]``, M5
   north, 70.188, ``scan_in[24]``, M5
   north, 70.284, ``scan_in[23]``, M5
   north, 70.380, ``scan_in[22]``, M5
   north, 70.476, ``scan_in[21]``, M5
   north, 70.572, ``scan_in[20]``, M5
   north, 70.668, ``scan_in[19]``, M5
   north, 70.764, ``scan_in[18]``, M5
   north, 70.860, ``scan_in[17]``, M5
   north, 70.956, ``scan_in[16]``, M5
   north, 71.052, ``scan_in[15]``, M5
   north, 71.148, ``scan_in[14]``, M5
   north, 71.244, ``scan_in[13]``, M5
   north, 71.340, ``scan_in[12]``, M5
   north, 71.436, ``scan_in[11]``, M5
   north, 71.532, ``scan_in[10]``, M5
   south, 104.844, ``m_out_tlast``, M5
   south, 104.940, ``m_out_tready``, M5
   south, 105.036, ``m_out_tuser[8]``, M5
   south, 105.132, ``m_out_tvalid``, M5
   south, 105.228, ``m_out_tuser[2]``, M5
   south, 105.324, ``m_out_tuser[1]``, M5
   south, 105.420, ``m_out_tuser[6]``, M5
   south, 105.516, ``m_out_tuser[4]``, M5
   south, 105.612, ``m_out_tuser[5]``, M5
   south, 105.708, ``m_out_tdata[9]``, M5
   south, 105.804, ``m_out_tdata[51]``, M5
   south, 105.900, ``m_out_tdata[135]``, M5
   south, 105.996, ``m_out_tdata[137]``, M5
   south, 106.092, ``m_out_tdata[140]``, M5
   south, 106.188, ``m_out_tdata[11]``, M5
   south, 106.284, ``m_out_tdata[167]``, M5
   south, 106.380, ``m_out_tdata[179]``, M5
   south, 106.476, ``m_out_tdata[187]``, M5
   south, 106.572, ``m_out_tdata[35]``, M5
   south, 106.668, ``m_out_tdata[41]``, M5
   south, 106.764, ``m_out_tdata[44]``, M5
   south, 106.860, ``m_out_tuser[3]``, M5
   south, 106.956, ``m_out_tuser[7]``, M5
   south, 107.052, ``m_out_tdata[155]``, M5
   south, 107.436, ``m_out_tdata[253]``, M5
   south, 108.012, ``m_out_tdata[220]``, M5
   south, 108.108, ``m_out_tdata[7]``, M5
   south, 108.492, ``m_out_tdata[184]``, M5
   south, 108.588, ``m_out_tdata[19]``, M5
   south, 108.684, ``m_out_tdata[20]``, M5
   south, 108.876, ``m_out_tdata[152]``, M5
   south, 109.068, ``m_out_tdata[221]``, M5
   south, 109.164, ``m_out_tdata[52]``, M5
   south, 109.356, ``m_out_tdata[39]``, M5
   south, 109.548, ``m_out_tdata[176]``, M5
   south, 109.740, ``m_out_tdata[216]``, M5
   south, 109.836, ``m_out_tdata[190]``, M5
   south, 110.028, ``m_out_tdata[12]``, M5
   south, 110.604, ``m_out_tdata[185]``, M5
   south, 110.700, ``m_out_tdata[3]``, M5
   south, 110.796, ``m_out_tdata[248]``, M5
   south, 111.084, ``m_out_tdata[0]``, M5
   south, 111.276, ``m_out_tdata[1]``, M5
   south, 111.372, ``m_out_tdata[49]``, M5
   south, 111.468, ``m_out_tdata[48]``, M5
   south, 111.660, ``m_out_tdata[32]``, M5
   south, 111.852, ``m_out_tdata[17]``, M5
   south, 111.948, ``m_out_tdata[251]``, M5
   south, 112.236, ``m_out_tdata[47]``, M5
   south, 112.332, ``m_out_tdata[147]``, M5
   south, 112.428, ``m_out_tdata[194]``, M5
   south, 112.524, ``m_out_tdata[144]``, M5
   south, 112.620, ``m_out_tdata[129]``, M5
   south, 112.716, ``m_out_tdata[15]``, M5
   south, 112.812, ``m_out_tdata[145]``, M5
   south, 112.908, ``m_out_tdata[175]``, M5
   south, 113.004, ``m_out_tdata[163]``, M5
   south, 113.100, ``m_out_tdata[16]``, M5
   south, 113.196, ``m_out_tdata[131]``, M5
   south, 113.292, ``m_out_tdata[172]``, M5
   south, 113.388, ``m_out_tdata[211]``, M5
   south, 113.484, ``m_out_tdata[10]``, M5
   south, 113.868, ``m_out_tdata[156]``, M5
   south, 113.964, ``m_out_tdata[148]``, M5
   south, 114.060, ``m_out_tdata[42]``, M5
   south, 114.156, ``m_out_tdata[161]``, M5
   south, 114.252, ``m_out_tdata[169]``, M5
   south, 114.348, ``m_out_tdata[2]``, M5
   south, 114.444, ``m_out_tdata[160]``, M5
   south, 114.540, ``m_out_tdata[182]``, M5
   south, 114.636, ``m_out_tdata[177]``, M5
   south, 114.732, ``m_out_tdata[243]``, M5
   south, 114.828, ``m_out_tdata[33]``, M5
   south, 114.924, ``m_out_tdata[115]``, M5
   south, 115.500, ``m_out_tdata[83]``, M5
   south, 115.692, ``m_out_tdata[76]``, M5
   south, 115.788, ``m_out_tdata[128]``, M5
   south, 115.884, ``m_out_tdata[50]``, M5
   south, 115.980, ``m_out_tdata[143]``, M5
   south, 116.076, ``m_out_tdata[66]``, M5
   south, 116.172, ``m_out_tdata[38]``, M5
   south, 116.460, ``m_out_tdata[192]``, M5
   south, 116.748, ``m_out_tdata[241]``, M5
   south, 116.940, ``m_out_tdata[108]``, M5
   south, 117.036, ``m_out_tdata[180]``, M5
   south, 117.228, ``m_out_tdata[6]``, M5
   south, 117.324, ``m_out_tdata[189]``, M5
   south, 117.516, ``m_out_tdata[203]``, M5
   south, 117.804, ``m_out_tdata[224]``, M5
   south, 117.996, ``m_out_tdata[209]``, M5
   south, 118.188, ``m_out_tdata[43]``, M5
   south, 118.284, ``m_out_tdata[170]``, M5
   south, 118.572, ``m_out_tdata[139]``, M5
   south, 118.668, ``m_out_tdata[81]``, M5
   south, 119.436, ``m_out_tdata[34]``, M5
   south, 119.532, ``m_out_tdata[96]``, M5
   south, 120.012, ``m_out_tdata[64]``, M5
   south, 120.108, ``m_out_tdata[98]``, M5
   south, 120.204, ``m_out_tdata[113]``, M5
   south, 120.300, ``m_out_tdata[141]``, M5
   south, 120.588, ``m_out_tdata[171]``, M5
   south, 120.972, ``m_out_tdata[173]``, M5
   south, 121.260, ``m_out_tdata[72]``, M5
   south, 121.356, ``m_out_tdata[75]``, M5
   south, 121.740, ``m_out_tdata[104]``, M5
   south, 121.836, ``m_out_tdata[107]``, M5
   south, 121.932, ``m_out_tdata[226]``, M5
   south, 122.700, ``m_out_tdata[200]``, M5
   south, 122.796, ``m_out_tdata[153]``, M5
   south, 122.988, ``m_out_tdata[232]``, M5
   south, 123.180, ``m_out_tdata[235]``, M5
   south, 123.276, ``m_out_tdata[142]``, M5
   south, 123.372, ``m_out_tdata[236]``, M5
   south, 123.468, ``m_out_tdata[174]``, M5
   south, 123.660, ``m_out_tdata[204]``, M5
   south, 124.044, ``m_out_tdata[138]``, M5
   south, 124.236, ``m_out_tdata[130]``, M5
   south, 124.332, ``m_out_tdata[100]``, M5
   south, 124.716, ``m_out_tdata[68]``, M5
   south, 124.908, ``m_out_tdata[162]``, M5
   south, 125.004, ``m_out_tdata[110]``, M5
   south, 125.196, ``m_out_tdata[150]``, M5
   south, 125.484, ``m_out_tdata[78]``, M5
   south, 126.156, ``m_out_tdata[36]``, M5
   south, 126.444, ``m_out_tdata[206]``, M5
   south, 126.540, ``m_out_tdata[196]``, M5
   south, 126.636, ``m_out_tdata[14]``, M5
   south, 126.924, ``m_out_tdata[54]``, M5
   south, 127.020, ``m_out_tdata[22]``, M5
   south, 127.116, ``m_out_tdata[18]``, M5
   south, 127.500, ``m_out_tdata[149]``, M5
   south, 127.692, ``m_out_tdata[112]``, M5
   south, 127.884, ``m_out_tdata[238]``, M5
   south, 128.076, ``m_out_tdata[228]``, M5
   south, 128.172, ``m_out_tdata[4]``, M5
   south, 128.268, ``m_out_tdata[45]``, M5
   south, 128.460, ``m_out_tdata[146]``, M5
   south, 128.652, ``m_out_tdata[46]``, M5
   south, 128.940, ``m_out_tdata[178]``, M5
   south, 129.036, ``m_out_tdata[151]``, M5
   south, 129.228, ``m_out_tdata[133]``, M5
   south, 129.324, ``m_out_tdata[166]``, M5
   south, 129.516, ``m_out_tdata[21]``, M5
   south, 129.612, ``m_out_tdata[134]``, M5
   south, 129.708, ``m_out_tdata[181]``, M5
   south, 130.092, ``m_out_tdata[117]``, M5
   south, 130.188, ``m_out_tdata[165]``, M5
   south, 130.380, ``m_out_tdata[53]``, M5
   south, 130.476, ``m_out_tdata[237]``, M5
   south, 130.572, ``m_out_tdata[183]``, M5
   south, 130.764, ``m_out_tdata[77]``, M5
   south, 130.860, ``m_out_tdata[239]``, M5
   south, 130.956, ``m_out_tdata[208]``, M5
   south, 131.244, ``m_out_tdata[207]``, M5
   south, 131.340, ``m_out_tdata[80]``, M5
   south, 131.724, ``m_out_tdata[215]``, M5
   south, 131.820, ``m_out_tdata[247]``, M5
   south, 131.916, ``m_out_tdata[85]``, M5
   south, 132.204, ``m_out_tdata[240]``, M5
   south, 132.396, ``m_out_tdata[114]``, M5
   south, 132.492, ``m_out_tdata[82]``, M5
   south, 132.588, ``m_out_tdata[119]``, M5
   south, 133.068, ``m_out_tdata[164]``, M5
   south, 133.164, ``m_out_tdata[109]``, M5
   south, 133.644, ``m_out_tdata[87]``, M5
   south, 133.740, ``m_out_tdata[132]``, M5
   south, 133.932, ``m_out_tdata[5]``, M5
   south, 134.028, ``m_out_tdata[13]``, M5
   south, 134.220, ``m_out_tdata[23]``, M5
   south, 134.604, ``m_out_tdata[55]``, M5
   south, 134.796, ``m_out_tdata[69]``, M5
   south, 134.892, ``m_out_tdata[242]``, M5
   south, 135.468, ``m_out_tdata[210]``, M5
   south, 135.564, ``m_out_tdata[37]``, M5
   south, 135.852, ``m_out_tdata[214]``, M5
   south, 136.044, ``m_out_tdata[8]``, M5
   south, 136.140, ``m_out_tdata[205]``, M5
   south, 136.236, ``m_out_tdata[245]``, M5
   south, 136.428, ``m_out_tdata[230]``, M5
   south, 136.716, ``m_out_tdata[71]``, M5
   south, 136.812, ``m_out_tdata[111]``, M5
   south, 136.908, ``m_out_tdata[79]``, M5
   south, 137.004, ``m_out_tdata[198]``, M5
   south, 137.100, ``m_out_tdata[212]``, M5
   south, 137.196, ``m_out_tdata[103]``, M5
   south, 137.292, ``m_out_tdata[246]``, M5
   south, 137.484, ``m_out_tdata[199]``, M5
   south, 137.868, ``m_out_tdata[229]``, M5
   south, 137.964, ``m_out_tdata[244]``, M5
   south, 138.060, ``m_out_tdata[231]``, M5
   south, 138.348, ``m_out_tdata[86]``, M5
   south, 138.636, ``m_out_tdata[84]``, M5
   south, 138.732, ``m_out_tdata[201]``, M5
   south, 138.828, ``m_out_tdata[136]``, M5
   south, 138.924, ``m_out_tdata[116]``, M5
   south, 139.020, ``m_out_tdata[99]``, M5
   south, 139.116, ``m_out_tdata[102]``, M5
   south, 139.212, ``m_out_tdata[105]``, M5
   south, 139.308, ``m_out_tdata[233]``, M5
   south, 139.404, ``m_out_tdata[218]``, M5
   south, 139.596, ``m_out_tdata[213]``, M5
   south, 139.692, ``m_out_tdata[65]``, M5
   south, 140.076, ``m_out_tdata[106]``, M5
   south, 140.364, ``m_out_tdata[125]``, M5
   south, 140.460, ``m_out_tdata[73]``, M5
   south, 140.556, ``m_out_tdata[56]``, M5
   south, 140.844, ``m_out_tdata[40]``, M5
   south, 140.940, ``m_out_tdata[168]``, M5
   south, 141.036, ``m_out_tdata[67]``, M5
   south, 141.132, ``m_out_tdata[97]``, M5
   south, 141.612, ``m_out_tdata[227]``, M5
   south, 141.708, ``m_out_tdata[70]``, M5
   south, 141.804, ``m_out_tdata[122]``, M5
   south, 141.900, ``m_out_tdata[24]``, M5
   south, 142.284, ``m_out_tdata[222]``, M5
   south, 142.380, ``m_out_tdata[118]``, M5
   south, 142.476, ``m_out_tdata[197]``, M5
   south, 142.764, ``m_out_tdata[217]``, M5
   south, 142.956, ``m_out_tdata[95]``, M5
   south, 143.244, ``m_out_tdata[124]``, M5
   south, 143.436, ``m_out_tdata[101]``, M5
   south, 143.724, ``m_out_tdata[195]``, M5
   south, 143.820, ``m_out_tdata[252]``, M5
   south, 144.012, ``m_out_tdata[62]``, M5
   south, 144.108, ``m_out_tdata[234]``, M5
   south, 144.396, ``m_out_tdata[92]``, M5
   south, 144.684, ``m_out_tdata[225]``, M5
   south, 144.876, ``m_out_tdata[59]``, M5
   south, 145.068, ``m_out_tdata[26]``, M5
   south, 145.164, ``m_out_tdata[74]``, M5
   south, 145.260, ``m_out_tdata[202]``, M5
   south, 145.356, ``m_out_tdata[254]``, M5
   south, 145.740, ``m_out_tdata[193]``, M5
   south, 145.932, ``m_out_tdata[29]``, M5
   south, 146.316, ``m_out_tdata[94]``, M5
   south, 146.604, ``m_out_tdata[158]``, M5
   south, 146.892, ``m_out_tdata[159]``, M5
   south, 146.988, ``m_out_tdata[93]``, M5
   south, 147.180, ``m_out_tdata[31]``, M5
   south, 147.756, ``m_out_tdata[61]``, M5
   south, 148.044, ``m_out_tdata[186]``, M5
   south, 148.140, ``m_out_tdata[27]``, M5
   south, 148.428, ``m_out_tdata[219]``, M5
   south, 148.620, ``m_out_tdata[154]``, M5
   south, 148.812, ``m_out_tdata[28]``, M5
   south, 149.004, ``m_out_tuser[0]``, M5
   south, 149.100, ``m_out_tdata[91]``, M5
   south, 149.196, ``m_out_tdata[63]``, M5
   south, 149.292, ``m_out_tdata[249]``, M5
   south, 149.388, ``m_out_tdata[157]``, M5
   south, 149.484, ``m_out_tdata[90]``, M5
   south, 149.580, ``m_out_tdata[126]``, M5
   south, 149.676, ``m_out_tdata[89]``, M5
   south, 149.772, ``m_out_tdata[88]``, M5
   south, 149.868, ``m_out_tdata[60]``, M5
   south, 149.964, ``m_out_tdata[58]``, M5
   south, 150.060, ``m_out_tdata[57]``, M5
   south, 150.156, ``m_out_tdata[30]``, M5
   south, 150.252, ``m_out_tdata[25]``, M5
   south, 150.348, ``m_out_tdata[223]``, M5
   south, 150.444, ``m_out_tdata[121]``, M5
   south, 150.540, ``m_out_tdata[255]``, M5
   south, 150.636, ``m_out_tdata[250]``, M5
   south, 150.732, ``m_out_tdata[191]``, M5
   south, 150.828, ``m_out_tdata[188]``, M5
   south, 150.924, ``m_out_tdata[127]``, M5
   south, 151.020, ``m_out_tdata[123]``, M5
   south, 151.116, ``m_out_tdata[120]``, M5

.. pin table end

Ports and budgets
-----------------

Budgets are shares of the clock period outside the block. They count from the mean clock
arrival at the block's own registers, so the chip must balance its clock to that point and not
to the ``clk`` pin (see the clocks below). Every stream input is registered at the pin, and
every output leaves from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 20 22

   * - Interface
     - Clock
     - Budget outside the block
     - Load or driver
     - Input capacitance, slow model (fF)
   * - ``s_flow_*``, ``s_grad_*`` inputs
     - ``clk``
     - 45 % (333.3 ps)
     - ``BUFx2_ASAP7_75t_R``
     - 1.5 to 30.0
   * - ``s_flow_tready``, ``s_grad_tready``
     - ``clk``
     - 50 % (370.4 ps)
     - 5 fF
     -
   * - ``m_out_*`` outputs
     - ``clk``
     - 50 % (370.4 ps)
     - 10 fF
     -
   * - ``m_out_tready``
     - ``clk``
     - 50 % (370.4 ps)
     - ``BUFx2_ASAP7_75t_R``
     - 4.8
   * - ``apb_*`` inputs
     - ``pclk``
     - 40 % (2,000 ps)
     - ``BUFx2_ASAP7_75t_R``
     - 0.01 to 3.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 40 % (2,000 ps)
     - 5 fF
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - 40 % (296.3 ps)
     - ``BUFx2_ASAP7_75t_R``
     - 0.7 to 17.0
   * - ``scan_out``
     - ``clk``
     - 40 % (296.3 ps)
     - 5 fF
     -
   * - ``rst_n``, ``presetn``
     - own clock
     - one ``clk`` period from the pin to the synchroniser
     - ``BUFx2_ASAP7_75t_R``
     - 22.7 and 1.0
   * - ``clk``, ``pclk``
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     - 5.7 and 0.8

In shift every port is timed against the 10 ns tester clock with 40 % outside. Both SDC files
source the sign-off command's SDC procedures, which set each budget against a register whose
clock arrives at the mean, so a chip flow that reads them needs those procedures too. ``apb_penable``
is not used by the bridge, and ``apb_paddr[1:0]`` are ignored, so these pins have no timing
arc. The timing models at the slow and fast corners give each port's arcs against the edge at
the clock pin, and agree with the routed block within 0.7 ps. Their delay arcs carry no on-chip
variation while their setup and hold checks do, so the chip must apply its 5 % cell derate to
them as to its own cells.

Clocks
------

``clk`` (740.7 ps) and ``pclk`` (5 ns) are asynchronous to each other. Every path between them
ends on a two-flop synchroniser or on data that the request and acknowledge hold stable. In
shift both clocks come from one tester source at 100 MHz and are timed as one clock. The tree
of ``pclk`` is delayed at its root to the mean arrival of ``clk``.

.. list-table:: Mean clock arrival at the block's registers, from the clock pin (ps, sign-off of route-5)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 437
     - 307
     - 235
   * - ``pclk``
     - 463
     - 314
     - 229

The SRAMs are clocked ahead of the registers that drive them, so the arrival at their clock
pins is earlier than the mean above. The chip sees this only through the models.

Resets
------

Both resets are asynchronous, active low, and enter a two-flop synchroniser in their own
domain. The clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - Effect at the ports
   * - ``rst_n``
     - 8 ``clk`` cycles and 3 ``pclk`` cycles, about 15 ns at the nominal clocks
     - ``s_flow_tready``, ``s_grad_tready`` and ``m_out_tvalid`` are low from the second
       ``clk`` edge after ``rst_n`` falls until the synchronised reset is released. A tile in
       any phase is dropped, and an output tile being sent ends without ``tlast``. APB accesses
       complete with ``apb_pslverr`` and no effect until the reset ends, and the registers
       return to their reset values. After the reset both inputs seek the next first beat of a
       tile.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``apb_pready`` is low from the second ``pclk`` edge after ``presetn`` falls until the
       synchronised reset is released, and an access in progress is abandoned. The core, its
       registers and any tile in progress are unchanged, and the streams go on.

In test mode each synchronised reset is replaced by its pin.

Scan
----

The block has 32 scan chains of 671 or 672 flops, 21,499 in all, with ``scan_in[i]`` and
``scan_out[i]`` on the north edge of the west limb. Chains 0, 2 and 3 pass through the
``pclk`` flops, with a lockup latch at each change of clock. The scan flops have an inverting
output, so a chain inverts the shifted data where it holds an odd number of inversions, which
is the case for chains 27 to 31 and no others. These figures come from the scan shift
simulation of the routed netlist of ``route-5``, whose chain table lists every element of every
chain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Shift mode
   * - ``test_mode``
     - high: every clock gate open through its test enable, each synchronised reset taken from
       its pin, every SRAM's chip enable held low
   * - ``scan_en``
     - high: every flop takes its scan input
   * - ``clk``, ``pclk``
     - 100 MHz from one tester source
   * - ``rst_n``, ``presetn``
     - held high by the tester

Both pins are low in functional operation. Only shift is constrained and timed. Capture, with
``test_mode`` high and ``scan_en`` low, has no constraints of its own.

Power grid
----------

The block's supply pins are its M7 straps, vertical, 0.544 um wide, 25 for each net at a pitch
of 10.8 um. The VSS straps are centred at x = 2.000 + 10.8 k um and the VDD straps at
x = 2.960 + 10.8 k um (k = 0 to 24). The 18 straps of each net in the west limb run the full
height, and the 7 east of the limb (from x = 185.6 um) end at y = 173.277 um, below the notch.
The abstract also shows the rail and strap ends at the outline on M1, M2, M5 and M6 as supply
pin shapes. The chip must connect only to the M7 straps.

The chip's horizontal M8 straps, one for each net every 20 um, feed the block where they cross
the M7 straps of their net, with M7 to M8 vias at every crossing, over the whole height of the
limb and the south part.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - static drop inside the block, from the M7 straps, each rail
     - 0.80 % (5.6 mV), against a limit of 3 % (sign-off of route-5)
   * - supplies in that analysis
     - ideal at every M7 strap of each net
   * - SRAM power in that analysis
     - 3 mW for each of the 19 SRAMs, 57 mW in all, every SRAM active
   * - remainder for the chip grid to the M7 straps
     - 2.2 % of the supply, since the drops of the two levels add

Standard-cell power of the routed layout, from its parasitics and the gate-level activity of
the three bench loads (power report of ``route-5``), is given below in mW. The SRAMs come to
71.5 mW by their model at every load, and to 57 mW by the grid's assumption. Both SRAM figures
rest on the macros' one typical model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Typical
     - Slow
     - Fast
   * - idle
     - 9.90
     - 9.11
     - 12.60
   * - partial, 40 % of the tile rate
     - 19.65
     - 17.01
     - 25.25
   * - sustained
     - 34.01
     - 28.66
     - 43.87

Layers and keep-outs
--------------------

The block routes signals on M2 to M7 and uses M1 only for the rails and cell pins. Its grid
has M1 and M2 rails, M5 and M6 straps, and the M7 straps that carry the supply pins. M8 and M9
carry nothing of the block and are left to the chip grid and chip routing over the whole
outline.

In the abstract, M1 to M7 are blocked over the whole L, and the notch carries no shape on any
layer. The chip may route on M8 and M9 over the block, and on every layer in the notch.

.. list-table:: Routed wire by layer (sign-off of route-5)
   :header-rows: 1
   :widths: 40 30

   * - Layer
     - Length (mm)
   * - M2
     - 135.3
   * - M3
     - 338.6
   * - M4
     - 228.7
   * - M5
     - 389.1
   * - M6
     - 301.8
   * - M7
     - 230.9
   * - M8, M9
     - 0

Abutment with the flow engine
-----------------------------

The flow engine abuts the west edge. Its output pins for ``s_flow_*``, ``s_grad_*``, ``clk``
and ``rst_n`` must meet the block's M4 pins at x = 0 at the positions of the pin table, so that
no channel is needed. The stream inputs are registered at the pin, so the flow engine has
45 % of the period (333.3 ps) from the mean clock arrival at the block's registers for its own
clock-to-output and the abutting wire, and it must take ``s_flow_tready`` and
``s_grad_tready`` within 50 %. Hold at the inputs is met at the block's registers as long as
the chip balances its clock to the block's mean arrival. At the slow corner the models ask for
a hold of 249 ps (``s_flow_tdata[0]``) and 298 ps (``s_grad_tdata[0]``) after the edge at the
``clk`` pin, which that balance covers.

Throughput
----------

The block is built with two relaxation lanes. Tiles do not overlap, and in the bench run
``workload`` they follow each other every 40,122 ``clk`` cycles, of which 40,118 lie between a
tile's first input beat and its last output beat. The block therefore refines 3,136 pixels every
29.7 us, about 105 Mpx/s at 1.35 GHz. The scope's cameras give about 155 Mpx/s, so one
instance refines about two thirds of it.

The SoC must provide the following around it:

- Both input tiles at one beat a cycle during the load (1,312 flow beats of 32 bytes and 512
  gradient beats of 16 bytes), and a consumer that takes the 392 output beats at one a cycle,
  or the tile period grows.
- Storage for the flow engine's next tile (about 50 kB), or a flow engine that can stall for as
  long, because both inputs hold ``tready`` low from the end of a load until the tile's last
  output beat, about 38,800 cycles.
- A plan for the remaining third of the pixel rate. With four lanes a tile takes about 23,055
  cycles (184 Mpx/s), but the block then exceeds its planned size.

Known limitations
-----------------

The design is not signed off. These are the open items of ``route-5``, each listed with its
figure in the pending list of the sign-off configuration:

- Setup at the slow corner misses by 86 ps, and long wires in the lane channel exceed the slew
  limit.
- Hold in shift misses by 27 ps from the acknowledge data into the ``pclk`` read-data
  registers.
- Port registers lie up to 62 ps from the mean clock arrival against 37, and clock-pin slew
  reaches 84 ps against 60.
- Idle and partial standard-cell power are 29.4 % and 57.9 % of sustained, against 15 % and
  52 %.
- Utilization of the L is 65.3 % against 62 %.
- The router leaves four spacing violations on M4.
- A tile takes 40,122 cycles at two lanes, and the register comparison and the proof of the
  routed netlist against the RTL are open.
