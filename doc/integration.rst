Integration
===========

Merapi-OFR is one flat hard macro, ``merapi_ofr``, in ASAP7. It takes 64 x 64 tiles of flow and
image gradients from the dense flow engine on two AXI4-Stream inputs at its west edge, and
returns the refined 56 x 56 interior of each tile on an AXI4-Stream output at its south edge,
towards a NoC stop across a channel. It is configured over APB at the north edge of its west
limb. The core runs on ``clk`` at 1.35 GHz and the APB bridge on ``pclk`` at 200 MHz. The
outline is an L, whose north-east notch holds the stereo engine's SRAM column.

Revision B is laid out again from the RTL, so its outline, pins, placement and routing are its own.
The outline, the pin table, the clock arrivals, the timing models, the spare cells, the scan chains
and the power table give the figures of release 3.1's routed layout (run ``release-3.1-two-lane``),
which release 3.2 keeps. Unless a table or paragraph names another source, the other figures here
still come from the routed layout of release 1.2, run ``route-32`` (flow of commit ``0b4a7f4``), and
from the hand-off views that ``make views`` wrote from it; release 3.1's sign-off figures for the
same items are in the run record Release 3.1. Release 2.1 changed the registers by a change on the
release 1.2 layout, described under Release 2.1.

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
     - (279.180, 288.900)
   * - notch, kept free on every layer
     - (195.426, 173.349)
     - (279.180, 288.900)
   * - west limb, full height
     - (0, 0)
     - (195.426, 288.900)
   * - south part, east of the limb
     - (195.426, 0)
     - (279.180, 173.349)

The bounding box is 80,655 um2 and the notch 9,678 um2, so the L covers 70,977 um2. The notch
takes 30.0 % of the width and 40.0 % of the height. Up to release 2.1 the box was 282.744 um wide
(81,685 um2); revision B derives the width again from its own routed area (specification, section
Revision B).

Pins
----

Every signal pin is a single shape at the outline, 0.084 um deep into the block and 0.024 um
wide. Pins on the west edge are on M4, and pins on the north and south edges on M5. The supply
pins are described under the power grid.

.. pin table begin

Ports by edge, from the routed layout of run ``release-3.1-two-lane`` (written by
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
     - 0.156
     - 45.516
   * - ``s_flow_tdata``
     - west
     - M4
     - 256
     - 3.276
     - 211.788
   * - ``s_flow_tvalid``
     - west
     - M4
     - 1
     - 4.908
     - 4.908
   * - ``s_flow_tuser``
     - west
     - M4
     - 9
     - 5.388
     - 11.820
   * - ``s_flow_tready``
     - west
     - M4
     - 1
     - 5.580
     - 5.580
   * - ``rst_n``
     - west
     - M4
     - 1
     - 9.036
     - 9.036
   * - ``s_flow_tlast``
     - west
     - M4
     - 1
     - 9.132
     - 9.132
   * - ``s_grad_tlast``
     - west
     - M4
     - 1
     - 45.900
     - 45.900
   * - ``s_grad_tready``
     - west
     - M4
     - 1
     - 46.236
     - 46.236
   * - ``s_grad_tuser``
     - west
     - M4
     - 9
     - 46.620
     - 49.452
   * - ``s_grad_tvalid``
     - west
     - M4
     - 1
     - 49.836
     - 49.836
   * - ``clk``
     - west
     - M4
     - 1
     - 65.292
     - 65.292
   * - ``scan_in``
     - north
     - M5
     - 32
     - 14.028
     - 63.180
   * - ``scan_out``
     - north
     - M5
     - 32
     - 14.124
     - 17.388
   * - ``apb_penable``
     - north
     - M5
     - 1
     - 17.484
     - 17.484
   * - ``apb_paddr``
     - north
     - M5
     - 12
     - 17.580
     - 71.532
   * - ``scan_en``
     - north
     - M5
     - 1
     - 40.908
     - 40.908
   * - ``test_mode``
     - north
     - M5
     - 1
     - 60.588
     - 60.588
   * - ``presetn``
     - north
     - M5
     - 1
     - 63.276
     - 63.276
   * - ``pclk``
     - north
     - M5
     - 1
     - 63.372
     - 63.372
   * - ``apb_pwrite``
     - north
     - M5
     - 1
     - 63.468
     - 63.468
   * - ``apb_pwdata``
     - north
     - M5
     - 32
     - 63.564
     - 66.828
   * - ``apb_pstrb``
     - north
     - M5
     - 4
     - 66.924
     - 67.212
   * - ``apb_pslverr``
     - north
     - M5
     - 1
     - 67.308
     - 67.308
   * - ``apb_psel``
     - north
     - M5
     - 1
     - 67.404
     - 67.404
   * - ``apb_pready``
     - north
     - M5
     - 1
     - 67.500
     - 67.500
   * - ``apb_prdata``
     - north
     - M5
     - 32
     - 67.596
     - 70.572
   * - ``m_out_tuser``
     - south
     - M5
     - 9
     - 106.380
     - 160.428
   * - ``m_out_tdata``
     - south
     - M5
     - 256
     - 113.484
     - 162.156
   * - ``m_out_tready``
     - south
     - M5
     - 1
     - 157.932
     - 157.932
   * - ``m_out_tvalid``
     - south
     - M5
     - 1
     - 158.412
     - 158.412
   * - ``m_out_tlast``
     - south
     - M5
     - 1
     - 158.508
     - 158.508

Every pin, by edge and position:

.. csv-table::
   :header: Edge, Position, Pin, Layer
   :widths: 15 20 45 20

   west, 0.156, ``s_grad_tdata[0]``, M4
   west, 0.540, ``s_grad_tdata[1]``, M4
   west, 0.876, ``s_grad_tdata[2]``, M4
   west, 1.260, ``s_grad_tdata[3]``, M4
   west, 1.596, ``s_grad_tdata[4]``, M4
   west, 1.980, ``s_grad_tdata[5]``, M4
   west, 2.316, ``s_grad_tdata[6]``, M4
   west, 2.700, ``s_grad_tdata[7]``, M4
   west, 3.036, ``s_grad_tdata[8]``, M4
   west, 3.276, ``s_flow_tdata[184]``, M4
   west, 3.372, ``s_grad_tdata[9]``, M4
   west, 3.756, ``s_grad_tdata[10]``, M4
   west, 4.092, ``s_grad_tdata[11]``, M4
   west, 4.476, ``s_grad_tdata[12]``, M4
   west, 4.716, ``s_flow_tdata[219]``, M4
   west, 4.812, ``s_grad_tdata[13]``, M4
   west, 4.908, ``s_flow_tvalid``, M4
   west, 5.004, ``s_flow_tdata[91]``, M4
   west, 5.100, ``s_flow_tdata[159]``, M4
   west, 5.196, ``s_grad_tdata[14]``, M4
   west, 5.292, ``s_flow_tdata[90]``, M4
   west, 5.388, ``s_flow_tuser[8]``, M4
   west, 5.484, ``s_flow_tuser[0]``, M4
   west, 5.532, ``s_grad_tdata[15]``, M4
   west, 5.580, ``s_flow_tready``, M4
   west, 5.676, ``s_flow_tdata[24]``, M4
   west, 5.772, ``s_flow_tuser[4]``, M4
   west, 5.868, ``s_flow_tdata[93]``, M4
   west, 5.916, ``s_grad_tdata[16]``, M4
   west, 6.060, ``s_flow_tdata[248]``, M4
   west, 6.156, ``s_flow_tdata[63]``, M4
   west, 6.252, ``s_grad_tdata[17]``, M4
   west, 6.348, ``s_flow_tdata[29]``, M4
   west, 6.444, ``s_flow_tdata[88]``, M4
   west, 6.540, ``s_flow_tdata[125]``, M4
   west, 6.588, ``s_grad_tdata[18]``, M4
   west, 6.636, ``s_flow_tdata[253]``, M4
   west, 6.732, ``s_flow_tdata[120]``, M4
   west, 6.828, ``s_flow_tdata[92]``, M4
   west, 6.924, ``s_flow_tdata[57]``, M4
   west, 6.972, ``s_grad_tdata[19]``, M4
   west, 7.116, ``s_flow_tdata[62]``, M4
   west, 7.212, ``s_flow_tdata[28]``, M4
   west, 7.308, ``s_grad_tdata[20]``, M4
   west, 7.404, ``s_flow_tuser[6]``, M4
   west, 7.500, ``s_flow_tdata[251]``, M4
   west, 7.596, ``s_flow_tuser[1]``, M4
   west, 7.692, ``s_grad_tdata[21]``, M4
   west, 7.788, ``s_flow_tdata[152]``, M4
   west, 7.884, ``s_flow_tdata[56]``, M4
   west, 7.980, ``s_flow_tuser[3]``, M4
   west, 8.028, ``s_grad_tdata[22]``, M4
   west, 8.076, ``s_flow_tdata[30]``, M4
   west, 8.172, ``s_flow_tdata[190]``, M4
   west, 8.268, ``s_flow_tdata[122]``, M4
   west, 8.364, ``s_flow_tdata[157]``, M4
   west, 8.412, ``s_grad_tdata[23]``, M4
   west, 8.460, ``s_flow_tdata[126]``, M4
   west, 8.556, ``s_flow_tuser[7]``, M4
   west, 8.652, ``s_flow_tdata[26]``, M4
   west, 8.748, ``s_grad_tdata[24]``, M4
   west, 8.844, ``s_flow_tdata[185]``, M4
   west, 8.940, ``s_flow_tdata[124]``, M4
   west, 9.036, ``rst_n``, M4
   west, 9.084, ``s_grad_tdata[25]``, M4
   west, 9.132, ``s_flow_tlast``, M4
   west, 9.228, ``s_flow_tdata[221]``, M4
   west, 9.324, ``s_flow_tdata[223]``, M4
   west, 9.420, ``s_flow_tdata[252]``, M4
   west, 9.468, ``s_grad_tdata[26]``, M4
   west, 9.516, ``s_flow_tdata[154]``, M4
   west, 9.612, ``s_flow_tdata[155]``, M4
   west, 9.708, ``s_flow_tdata[31]``, M4
   west, 9.804, ``s_grad_tdata[27]``, M4
   west, 9.900, ``s_flow_tdata[187]``, M4
   west, 9.996, ``s_flow_tdata[147]``, M4
   west, 10.092, ``s_flow_tdata[222]``, M4
   west, 10.188, ``s_grad_tdata[28]``, M4
   west, 10.284, ``s_flow_tdata[127]``, M4
   west, 10.380, ``s_flow_tdata[250]``, M4
   west, 10.476, ``s_flow_tuser[2]``, M4
   west, 10.524, ``s_grad_tdata[29]``, M4
   west, 10.572, ``s_flow_tdata[89]``, M4
   west, 10.668, ``s_flow_tdata[61]``, M4
   west, 10.764, ``s_flow_tdata[255]``, M4
   west, 10.860, ``s_flow_tdata[60]``, M4
   west, 10.908, ``s_grad_tdata[30]``, M4
   west, 10.956, ``s_flow_tdata[94]``, M4
   west, 11.052, ``s_flow_tdata[188]``, M4
   west, 11.148, ``s_flow_tdata[218]``, M4
   west, 11.244, ``s_grad_tdata[31]``, M4
   west, 11.340, ``s_flow_tdata[220]``, M4
   west, 11.436, ``s_flow_tdata[186]``, M4
   west, 11.532, ``s_flow_tdata[58]``, M4
   west, 11.628, ``s_grad_tdata[32]``, M4
   west, 11.724, ``s_flow_tdata[191]``, M4
   west, 11.820, ``s_flow_tuser[5]``, M4
   west, 11.916, ``s_flow_tdata[95]``, M4
   west, 11.964, ``s_grad_tdata[33]``, M4
   west, 12.012, ``s_flow_tdata[153]``, M4
   west, 12.108, ``s_flow_tdata[216]``, M4
   west, 12.204, ``s_flow_tdata[121]``, M4
   west, 12.300, ``s_grad_tdata[34]``, M4
   west, 12.684, ``s_grad_tdata[35]``, M4
   west, 13.020, ``s_grad_tdata[36]``, M4
   west, 13.404, ``s_grad_tdata[37]``, M4
   west, 13.740, ``s_grad_tdata[38]``, M4
   west, 13.836, ``s_flow_tdata[123]``, M4
   west, 14.124, ``s_grad_tdata[39]``, M4
   west, 14.460, ``s_grad_tdata[40]``, M4
   west, 14.844, ``s_grad_tdata[41]``, M4
   west, 14.988, ``s_flow_tdata[156]``, M4
   west, 15.180, ``s_grad_tdata[42]``, M4
   west, 15.516, ``s_grad_tdata[43]``, M4
   west, 15.900, ``s_grad_tdata[44]``, M4
   west, 16.236, ``s_grad_tdata[45]``, M4
   west, 16.620, ``s_grad_tdata[46]``, M4
   west, 16.956, ``s_grad_tdata[47]``, M4
   west, 17.340, ``s_grad_tdata[48]``, M4
   west, 17.676, ``s_grad_tdata[49]``, M4
   west, 18.060, ``s_grad_tdata[50]``, M4
   west, 18.156, ``s_flow_tdata[189]``, M4
   west, 18.396, ``s_grad_tdata[51]``, M4
   west, 18.732, ``s_grad_tdata[52]``, M4
   west, 19.116, ``s_grad_tdata[53]``, M4
   west, 19.452, ``s_grad_tdata[54]``, M4
   west, 19.692, ``s_flow_tdata[27]``, M4
   west, 19.836, ``s_grad_tdata[55]``, M4
   west, 20.172, ``s_grad_tdata[56]``, M4
   west, 20.556, ``s_grad_tdata[57]``, M4
   west, 20.892, ``s_grad_tdata[58]``, M4
   west, 21.228, ``s_grad_tdata[59]``, M4
   west, 21.612, ``s_grad_tdata[60]``, M4
   west, 21.948, ``s_grad_tdata[61]``, M4
   west, 22.332, ``s_grad_tdata[62]``, M4
   west, 22.668, ``s_grad_tdata[63]``, M4
   west, 23.052, ``s_grad_tdata[64]``, M4
   west, 23.388, ``s_grad_tdata[65]``, M4
   west, 23.772, ``s_grad_tdata[66]``, M4
   west, 24.108, ``s_grad_tdata[67]``, M4
   west, 24.444, ``s_grad_tdata[68]``, M4
   west, 24.828, ``s_grad_tdata[69]``, M4
   west, 25.164, ``s_grad_tdata[70]``, M4
   west, 25.548, ``s_grad_tdata[71]``, M4
   west, 25.884, ``s_grad_tdata[72]``, M4
   west, 26.268, ``s_grad_tdata[73]``, M4
   west, 26.604, ``s_grad_tdata[74]``, M4
   west, 26.988, ``s_grad_tdata[75]``, M4
   west, 27.324, ``s_grad_tdata[76]``, M4
   west, 27.660, ``s_grad_tdata[77]``, M4
   west, 28.044, ``s_grad_tdata[78]``, M4
   west, 28.380, ``s_grad_tdata[79]``, M4
   west, 28.764, ``s_grad_tdata[80]``, M4
   west, 29.100, ``s_grad_tdata[81]``, M4
   west, 29.484, ``s_grad_tdata[82]``, M4
   west, 29.820, ``s_grad_tdata[83]``, M4
   west, 30.156, ``s_grad_tdata[84]``, M4
   west, 30.540, ``s_grad_tdata[85]``, M4
   west, 30.876, ``s_grad_tdata[86]``, M4
   west, 31.260, ``s_grad_tdata[87]``, M4
   west, 31.596, ``s_grad_tdata[88]``, M4
   west, 31.980, ``s_grad_tdata[89]``, M4
   west, 32.316, ``s_grad_tdata[90]``, M4
   west, 32.700, ``s_grad_tdata[91]``, M4
   west, 33.036, ``s_grad_tdata[92]``, M4
   west, 33.372, ``s_grad_tdata[93]``, M4
   west, 33.756, ``s_grad_tdata[94]``, M4
   west, 34.092, ``s_grad_tdata[95]``, M4
   west, 34.476, ``s_grad_tdata[96]``, M4
   west, 34.812, ``s_grad_tdata[97]``, M4
   west, 35.196, ``s_grad_tdata[98]``, M4
   west, 35.532, ``s_grad_tdata[99]``, M4
   west, 35.916, ``s_grad_tdata[100]``, M4
   west, 36.252, ``s_grad_tdata[101]``, M4
   west, 36.588, ``s_grad_tdata[102]``, M4
   west, 36.972, ``s_grad_tdata[103]``, M4
   west, 37.308, ``s_grad_tdata[104]``, M4
   west, 37.692, ``s_grad_tdata[105]``, M4
   west, 38.028, ``s_grad_tdata[106]``, M4
   west, 38.412, ``s_grad_tdata[107]``, M4
   west, 38.748, ``s_grad_tdata[108]``, M4
   west, 39.084, ``s_grad_tdata[109]``, M4
   west, 39.468, ``s_grad_tdata[110]``, M4
   west, 39.804, ``s_grad_tdata[111]``, M4
   west, 40.188, ``s_grad_tdata[112]``, M4
   west, 40.524, ``s_grad_tdata[113]``, M4
   west, 40.908, ``s_grad_tdata[114]``, M4
   west, 41.244, ``s_grad_tdata[115]``, M4
   west, 41.628, ``s_grad_tdata[116]``, M4
   west, 41.964, ``s_grad_tdata[117]``, M4
   west, 42.300, ``s_grad_tdata[118]``, M4
   west, 42.684, ``s_grad_tdata[119]``, M4
   west, 43.020, ``s_grad_tdata[120]``, M4
   west, 43.404, ``s_grad_tdata[121]``, M4
   west, 43.740, ``s_grad_tdata[122]``, M4
   west, 44.124, ``s_grad_tdata[123]``, M4
   west, 44.460, ``s_grad_tdata[124]``, M4
   west, 44.844, ``s_grad_tdata[125]``, M4
   west, 45.180, ``s_grad_tdata[126]``, M4
   west, 45.516, ``s_grad_tdata[127]``, M4
   west, 45.900, ``s_grad_tlast``, M4
   west, 46.236, ``s_grad_tready``, M4
   west, 46.620, ``s_grad_tuser[0]``, M4
   west, 46.956, ``s_grad_tuser[1]``, M4
   west, 47.340, ``s_grad_tuser[2]``, M4
   west, 47.676, ``s_grad_tuser[3]``, M4
   west, 48.060, ``s_grad_tuser[4]``, M4
   west, 48.396, ``s_grad_tuser[5]``, M4
   west, 48.732, ``s_grad_tuser[6]``, M4
   west, 49.116, ``s_grad_tuser[7]``, M4
   west, 49.452, ``s_grad_tuser[8]``, M4
   west, 49.836, ``s_grad_tvalid``, M4
   west, 65.292, ``clk``, M4
   west, 79.404, ``s_flow_tdata[209]``, M4
   west, 81.612, ``s_flow_tdata[158]``, M4
   west, 82.284, ``s_flow_tdata[164]``, M4
   west, 82.380, ``s_flow_tdata[129]``, M4
   west, 82.476, ``s_flow_tdata[132]``, M4
   west, 82.572, ``s_flow_tdata[131]``, M4
   west, 82.668, ``s_flow_tdata[173]``, M4
   west, 82.764, ``s_flow_tdata[193]``, M4
   west, 82.860, ``s_flow_tdata[73]``, M4
   west, 82.956, ``s_flow_tdata[4]``, M4
   west, 83.052, ``s_flow_tdata[87]``, M4
   west, 83.148, ``s_flow_tdata[10]``, M4
   west, 83.244, ``s_flow_tdata[23]``, M4
   west, 83.340, ``s_flow_tdata[109]``, M4
   west, 83.436, ``s_flow_tdata[106]``, M4
   west, 83.532, ``s_flow_tdata[195]``, M4
   west, 83.628, ``s_flow_tdata[241]``, M4
   west, 83.724, ``s_flow_tdata[77]``, M4
   west, 83.820, ``s_flow_tdata[1]``, M4
   west, 83.916, ``s_flow_tdata[68]``, M4
   west, 84.012, ``s_flow_tdata[55]``, M4
   west, 84.108, ``s_flow_tdata[151]``, M4
   west, 84.204, ``s_flow_tdata[116]``, M4
   west, 84.300, ``s_flow_tdata[228]``, M4
   west, 84.396, ``s_flow_tdata[80]``, M4
   west, 84.492, ``s_flow_tdata[141]``, M4
   west, 84.588, ``s_flow_tdata[148]``, M4
   west, 84.684, ``s_flow_tdata[100]``, M4
   west, 84.780, ``s_flow_tdata[235]``, M4
   west, 84.876, ``s_flow_tdata[84]``, M4
   west, 84.972, ``s_flow_tdata[65]``, M4
   west, 85.068, ``s_flow_tdata[237]``, M4
   west, 85.164, ``s_flow_tdata[13]``, M4
   west, 85.260, ``s_flow_tdata[33]``, M4
   west, 85.356, ``s_flow_tdata[49]``, M4
   west, 85.452, ``s_flow_tdata[247]``, M4
   west, 85.548, ``s_flow_tdata[119]``, M4
   west, 85.644, ``s_flow_tdata[45]``, M4
   west, 85.740, ``s_flow_tdata[35]``, M4
   west, 85.836, ``s_flow_tdata[42]``, M4
   west, 85.932, ``s_flow_tdata[205]``, M4
   west, 86.028, ``s_flow_tdata[176]``, M4
   west, 86.124, ``s_flow_tdata[144]``, M4
   west, 86.220, ``s_flow_tdata[196]``, M4
   west, 86.316, ``s_flow_tdata[97]``, M4
   west, 86.604, ``s_flow_tdata[183]``, M4
   west, 86.700, ``s_flow_tdata[234]``, M4
   west, 87.756, ``s_flow_tdata[212]``, M4
   west, 89.196, ``s_flow_tdata[238]``, M4
   west, 91.212, ``s_flow_tdata[180]``, M4
   west, 157.740, ``s_flow_tdata[145]``, M4
   west, 158.124, ``s_flow_tdata[137]``, M4
   west, 158.892, ``s_flow_tdata[74]``, M4
   west, 160.044, ``s_flow_tdata[167]``, M4
   west, 162.156, ``s_flow_tdata[52]``, M4
   west, 162.348, ``s_flow_tdata[59]``, M4
   west, 162.444, ``s_flow_tdata[254]``, M4
   west, 162.540, ``s_flow_tdata[210]``, M4
   west, 162.636, ``s_flow_tdata[226]``, M4
   west, 162.732, ``s_flow_tdata[44]``, M4
   west, 162.828, ``s_flow_tdata[244]``, M4
   west, 162.924, ``s_flow_tdata[240]``, M4
   west, 163.020, ``s_flow_tdata[22]``, M4
   west, 163.116, ``s_flow_tdata[3]``, M4
   west, 163.212, ``s_flow_tdata[197]``, M4
   west, 163.308, ``s_flow_tdata[70]``, M4
   west, 163.404, ``s_flow_tdata[48]``, M4
   west, 163.500, ``s_flow_tdata[207]``, M4
   west, 163.596, ``s_flow_tdata[113]``, M4
   west, 163.692, ``s_flow_tdata[182]``, M4
   west, 163.788, ``s_flow_tdata[17]``, M4
   west, 163.884, ``s_flow_tdata[239]``, M4
   west, 163.980, ``s_flow_tdata[162]``, M4
   west, 164.076, ``s_flow_tdata[194]``, M4
   west, 164.172, ``s_flow_tdata[213]``, M4
   west, 164.268, ``s_flow_tdata[242]``, M4
   west, 164.364, ``s_flow_tdata[39]``, M4
   west, 164.460, ``s_flow_tdata[199]``, M4
   west, 164.556, ``s_flow_tdata[104]``, M4
   west, 164.652, ``s_flow_tdata[230]``, M4
   west, 164.748, ``s_flow_tdata[165]``, M4
   west, 164.844, ``s_flow_tdata[99]``, M4
   west, 164.940, ``s_flow_tdata[53]``, M4
   west, 165.036, ``s_flow_tdata[170]``, M4
   west, 165.132, ``s_flow_tdata[98]``, M4
   west, 165.228, ``s_flow_tdata[138]``, M4
   west, 165.324, ``s_flow_tdata[146]``, M4
   west, 165.420, ``s_flow_tdata[20]``, M4
   west, 165.516, ``s_flow_tdata[140]``, M4
   west, 165.612, ``s_flow_tdata[50]``, M4
   west, 165.708, ``s_flow_tdata[130]``, M4
   west, 165.804, ``s_flow_tdata[66]``, M4
   west, 165.900, ``s_flow_tdata[83]``, M4
   west, 165.996, ``s_flow_tdata[64]``, M4
   west, 166.092, ``s_flow_tdata[46]``, M4
   west, 166.188, ``s_flow_tdata[16]``, M4
   west, 166.284, ``s_flow_tdata[149]``, M4
   west, 166.380, ``s_flow_tdata[0]``, M4
   west, 166.476, ``s_flow_tdata[198]``, M4
   west, 166.572, ``s_flow_tdata[117]``, M4
   west, 166.668, ``s_flow_tdata[181]``, M4
   west, 166.764, ``s_flow_tdata[11]``, M4
   west, 166.860, ``s_flow_tdata[108]``, M4
   west, 166.956, ``s_flow_tdata[41]``, M4
   west, 167.052, ``s_flow_tdata[47]``, M4
   west, 167.148, ``s_flow_tdata[233]``, M4
   west, 167.244, ``s_flow_tdata[236]``, M4
   west, 167.340, ``s_flow_tdata[38]``, M4
   west, 167.436, ``s_flow_tdata[202]``, M4
   west, 167.532, ``s_flow_tdata[114]``, M4
   west, 167.628, ``s_flow_tdata[19]``, M4
   west, 167.724, ``s_flow_tdata[14]``, M4
   west, 167.820, ``s_flow_tdata[75]``, M4
   west, 167.916, ``s_flow_tdata[134]``, M4
   west, 168.012, ``s_flow_tdata[174]``, M4
   west, 168.108, ``s_flow_tdata[201]``, M4
   west, 168.204, ``s_flow_tdata[245]``, M4
   west, 168.300, ``s_flow_tdata[243]``, M4
   west, 168.396, ``s_flow_tdata[40]``, M4
   west, 168.492, ``s_flow_tdata[81]``, M4
   west, 168.588, ``s_flow_tdata[211]``, M4
   west, 168.684, ``s_flow_tdata[96]``, M4
   west, 168.780, ``s_flow_tdata[8]``, M4
   west, 168.876, ``s_flow_tdata[32]``, M4
   west, 168.972, ``s_flow_tdata[224]``, M4
   west, 169.068, ``s_flow_tdata[36]``, M4
   west, 169.164, ``s_flow_tdata[86]``, M4
   west, 169.260, ``s_flow_tdata[54]``, M4
   west, 169.356, ``s_flow_tdata[82]``, M4
   west, 169.452, ``s_flow_tdata[85]``, M4
   west, 169.548, ``s_flow_tdata[200]``, M4
   west, 169.644, ``s_flow_tdata[232]``, M4
   west, 169.740, ``s_flow_tdata[169]``, M4
   west, 169.836, ``s_flow_tdata[206]``, M4
   west, 169.932, ``s_flow_tdata[177]``, M4
   west, 170.028, ``s_flow_tdata[103]``, M4
   west, 170.124, ``s_flow_tdata[9]``, M4
   west, 170.220, ``s_flow_tdata[2]``, M4
   west, 170.316, ``s_flow_tdata[101]``, M4
   west, 170.412, ``s_flow_tdata[231]``, M4
   west, 170.508, ``s_flow_tdata[34]``, M4
   west, 170.604, ``s_flow_tdata[133]``, M4
   west, 170.700, ``s_flow_tdata[143]``, M4
   west, 170.796, ``s_flow_tdata[18]``, M4
   west, 170.892, ``s_flow_tdata[168]``, M4
   west, 170.988, ``s_flow_tdata[111]``, M4
   west, 171.084, ``s_flow_tdata[37]``, M4
   west, 171.180, ``s_flow_tdata[160]``, M4
   west, 171.276, ``s_flow_tdata[21]``, M4
   west, 171.372, ``s_flow_tdata[136]``, M4
   west, 171.468, ``s_flow_tdata[105]``, M4
   west, 171.564, ``s_flow_tdata[150]``, M4
   west, 171.660, ``s_flow_tdata[110]``, M4
   west, 171.756, ``s_flow_tdata[178]``, M4
   west, 171.852, ``s_flow_tdata[43]``, M4
   west, 171.948, ``s_flow_tdata[25]``, M4
   west, 172.044, ``s_flow_tdata[51]``, M4
   west, 172.140, ``s_flow_tdata[5]``, M4
   west, 172.236, ``s_flow_tdata[175]``, M4
   west, 172.332, ``s_flow_tdata[229]``, M4
   west, 172.428, ``s_flow_tdata[112]``, M4
   west, 172.524, ``s_flow_tdata[15]``, M4
   west, 172.620, ``s_flow_tdata[227]``, M4
   west, 172.716, ``s_flow_tdata[179]``, M4
   west, 172.812, ``s_flow_tdata[203]``, M4
   west, 172.908, ``s_flow_tdata[69]``, M4
   west, 173.004, ``s_flow_tdata[79]``, M4
   west, 173.100, ``s_flow_tdata[7]``, M4
   west, 173.196, ``s_flow_tdata[76]``, M4
   west, 173.292, ``s_flow_tdata[204]``, M4
   west, 173.388, ``s_flow_tdata[142]``, M4
   west, 173.484, ``s_flow_tdata[139]``, M4
   west, 173.580, ``s_flow_tdata[102]``, M4
   west, 173.676, ``s_flow_tdata[135]``, M4
   west, 173.772, ``s_flow_tdata[115]``, M4
   west, 173.868, ``s_flow_tdata[78]``, M4
   west, 173.964, ``s_flow_tdata[71]``, M4
   west, 174.060, ``s_flow_tdata[72]``, M4
   west, 174.156, ``s_flow_tdata[12]``, M4
   west, 174.252, ``s_flow_tdata[215]``, M4
   west, 174.348, ``s_flow_tdata[161]``, M4
   west, 174.444, ``s_flow_tdata[118]``, M4
   west, 174.924, ``s_flow_tdata[163]``, M4
   west, 175.020, ``s_flow_tdata[6]``, M4
   west, 176.076, ``s_flow_tdata[192]``, M4
   west, 176.172, ``s_flow_tdata[107]``, M4
   west, 177.324, ``s_flow_tdata[246]``, M4
   west, 177.900, ``s_flow_tdata[67]``, M4
   west, 179.340, ``s_flow_tdata[214]``, M4
   west, 180.108, ``s_flow_tdata[225]``, M4
   west, 182.220, ``s_flow_tdata[171]``, M4
   west, 185.100, ``s_flow_tdata[166]``, M4
   west, 199.308, ``s_flow_tdata[172]``, M4
   west, 200.268, ``s_flow_tdata[128]``, M4
   west, 201.612, ``s_flow_tdata[208]``, M4
   west, 210.540, ``s_flow_tdata[217]``, M4
   west, 211.788, ``s_flow_tdata[249]``, M4
   north, 14.028, ``scan_in[0]``, M5
   north, 14.124, ``scan_out[0]``, M5
   north, 14.220, ``scan_out[10]``, M5
   north, 14.316, ``scan_out[11]``, M5
   north, 14.412, ``scan_out[12]``, M5
   north, 14.508, ``scan_out[13]``, M5
   north, 14.604, ``scan_out[14]``, M5
   north, 14.700, ``scan_out[15]``, M5
   north, 14.796, ``scan_out[16]``, M5
   north, 14.892, ``scan_out[17]``, M5
   north, 14.988, ``scan_out[18]``, M5
   north, 15.084, ``scan_out[19]``, M5
   north, 15.180, ``scan_out[1]``, M5
   north, 15.276, ``scan_out[20]``, M5
   north, 15.372, ``scan_out[21]``, M5
   north, 15.468, ``scan_out[22]``, M5
   north, 15.564, ``scan_out[23]``, M5
   north, 15.660, ``scan_out[24]``, M5
   north, 15.756, ``scan_out[25]``, M5
   north, 15.852, ``scan_out[26]``, M5
   north, 15.948, ``scan_out[27]``, M5
   north, 16.044, ``scan_out[28]``, M5
   north, 16.140, ``scan_out[29]``, M5
   north, 16.236, ``scan_out[2]``, M5
   north, 16.332, ``scan_out[30]``, M5
   north, 16.716, ``scan_out[31]``, M5
   north, 16.812, ``scan_out[3]``, M5
   north, 16.908, ``scan_out[4]``, M5
   north, 17.004, ``scan_out[5]``, M5
   north, 17.100, ``scan_out[6]``, M5
   north, 17.196, ``scan_out[7]``, M5
   north, 17.292, ``scan_out[8]``, M5
   north, 17.388, ``scan_out[9]``, M5
   north, 17.484, ``apb_penable``, M5
   north, 17.580, ``apb_paddr[1]``, M5
   north, 17.676, ``apb_paddr[0]``, M5
   north, 33.324, ``scan_in[2]``, M5
   north, 33.420, ``scan_in[1]``, M5
   north, 40.908, ``scan_en``, M5
   north, 47.916, ``scan_in[3]``, M5
   north, 50.604, ``scan_in[4]``, M5
   north, 60.588, ``test_mode``, M5
   north, 60.684, ``scan_in[9]``, M5
   north, 60.780, ``scan_in[8]``, M5
   north, 60.876, ``scan_in[7]``, M5
   north, 60.972, ``scan_in[6]``, M5
   north, 61.068, ``scan_in[5]``, M5
   north, 61.164, ``scan_in[31]``, M5
   north, 61.260, ``scan_in[30]``, M5
   north, 61.356, ``scan_in[29]``, M5
   north, 61.452, ``scan_in[28]``, M5
   north, 61.548, ``scan_in[27]``, M5
   north, 61.644, ``scan_in[26]``, M5
   north, 61.740, ``scan_in[25]``, M5
   north, 61.836, ``scan_in[24]``, M5
   north, 61.932, ``scan_in[23]``, M5
   north, 62.028, ``scan_in[22]``, M5
   north, 62.124, ``scan_in[21]``, M5
   north, 62.220, ``scan_in[20]``, M5
   north, 62.316, ``scan_in[19]``, M5
   north, 62.412, ``scan_in[18]``, M5
   north, 62.508, ``scan_in[17]``, M5
   north, 62.604, ``scan_in[16]``, M5
   north, 62.700, ``scan_in[15]``, M5
   north, 62.796, ``scan_in[14]``, M5
   north, 62.892, ``scan_in[13]``, M5
   north, 62.988, ``scan_in[12]``, M5
   north, 63.084, ``scan_in[11]``, M5
   north, 63.180, ``scan_in[10]``, M5
   north, 63.276, ``presetn``, M5
   north, 63.372, ``pclk``, M5
   north, 63.468, ``apb_pwrite``, M5
   north, 63.564, ``apb_pwdata[9]``, M5
   north, 63.660, ``apb_pwdata[8]``, M5
   north, 63.756, ``apb_pwdata[7]``, M5
   north, 63.852, ``apb_pwdata[6]``, M5
   north, 63.948, ``apb_pwdata[5]``, M5
   north, 64.044, ``apb_pwdata[4]``, M5
   north, 64.140, ``apb_pwdata[3]``, M5
   north, 64.236, ``apb_pwdata[31]``, M5
   north, 64.332, ``apb_pwdata[30]``, M5
   north, 64.428, ``apb_pwdata[2]``, M5
   north, 64.524, ``apb_pwdata[29]``, M5
   north, 64.620, ``apb_pwdata[28]``, M5
   north, 64.716, ``apb_pwdata[27]``, M5
   north, 64.812, ``apb_pwdata[26]``, M5
   north, 64.908, ``apb_pwdata[25]``, M5
   north, 65.292, ``apb_pwdata[24]``, M5
   north, 65.388, ``apb_pwdata[23]``, M5
   north, 65.484, ``apb_pwdata[22]``, M5
   north, 65.580, ``apb_pwdata[21]``, M5
   north, 65.676, ``apb_pwdata[20]``, M5
   north, 65.772, ``apb_pwdata[1]``, M5
   north, 65.868, ``apb_pwdata[19]``, M5
   north, 65.964, ``apb_pwdata[18]``, M5
   north, 66.060, ``apb_pwdata[17]``, M5
   north, 66.156, ``apb_pwdata[16]``, M5
   north, 66.252, ``apb_pwdata[15]``, M5
   north, 66.348, ``apb_pwdata[14]``, M5
   north, 66.444, ``apb_pwdata[13]``, M5
   north, 66.540, ``apb_pwdata[12]``, M5
   north, 66.636, ``apb_pwdata[11]``, M5
   north, 66.732, ``apb_pwdata[10]``, M5
   north, 66.828, ``apb_pwdata[0]``, M5
   north, 66.924, ``apb_pstrb[3]``, M5
   north, 67.020, ``apb_pstrb[2]``, M5
   north, 67.116, ``apb_pstrb[1]``, M5
   north, 67.212, ``apb_pstrb[0]``, M5
   north, 67.308, ``apb_pslverr``, M5
   north, 67.404, ``apb_psel``, M5
   north, 67.500, ``apb_pready``, M5
   north, 67.596, ``apb_prdata[9]``, M5
   north, 67.692, ``apb_prdata[8]``, M5
   north, 67.788, ``apb_prdata[7]``, M5
   north, 67.884, ``apb_prdata[6]``, M5
   north, 67.980, ``apb_prdata[5]``, M5
   north, 68.076, ``apb_prdata[4]``, M5
   north, 68.172, ``apb_prdata[3]``, M5
   north, 68.268, ``apb_prdata[31]``, M5
   north, 68.364, ``apb_prdata[30]``, M5
   north, 68.460, ``apb_prdata[2]``, M5
   north, 68.556, ``apb_prdata[29]``, M5
   north, 68.652, ``apb_prdata[28]``, M5
   north, 68.748, ``apb_prdata[27]``, M5
   north, 68.844, ``apb_prdata[26]``, M5
   north, 68.940, ``apb_prdata[25]``, M5
   north, 69.036, ``apb_prdata[24]``, M5
   north, 69.132, ``apb_prdata[23]``, M5
   north, 69.228, ``apb_prdata[22]``, M5
   north, 69.324, ``apb_prdata[21]``, M5
   north, 69.420, ``apb_prdata[20]``, M5
   north, 69.516, ``apb_prdata[1]``, M5
   north, 69.612, ``apb_prdata[19]``, M5
   north, 69.708, ``apb_prdata[18]``, M5
   north, 69.804, ``apb_prdata[17]``, M5
   north, 69.900, ``apb_prdata[16]``, M5
   north, 69.996, ``apb_prdata[15]``, M5
   north, 70.092, ``apb_prdata[14]``, M5
   north, 70.188, ``apb_prdata[13]``, M5
   north, 70.284, ``apb_prdata[12]``, M5
   north, 70.380, ``apb_prdata[11]``, M5
   north, 70.476, ``apb_prdata[10]``, M5
   north, 70.572, ``apb_prdata[0]``, M5
   north, 70.668, ``apb_paddr[9]``, M5
   north, 70.764, ``apb_paddr[8]``, M5
   north, 70.860, ``apb_paddr[7]``, M5
   north, 70.956, ``apb_paddr[6]``, M5
   north, 71.052, ``apb_paddr[5]``, M5
   north, 71.148, ``apb_paddr[4]``, M5
   north, 71.244, ``apb_paddr[3]``, M5
   north, 71.340, ``apb_paddr[2]``, M5
   north, 71.436, ``apb_paddr[11]``, M5
   north, 71.532, ``apb_paddr[10]``, M5
   south, 106.380, ``m_out_tuser[3]``, M5
   south, 106.476, ``m_out_tuser[5]``, M5
   south, 106.572, ``m_out_tuser[1]``, M5
   south, 106.668, ``m_out_tuser[4]``, M5
   south, 106.764, ``m_out_tuser[6]``, M5
   south, 106.860, ``m_out_tuser[7]``, M5
   south, 106.956, ``m_out_tuser[2]``, M5
   south, 113.484, ``m_out_tdata[107]``, M5
   south, 113.868, ``m_out_tdata[109]``, M5
   south, 114.444, ``m_out_tdata[119]``, M5
   south, 114.540, ``m_out_tdata[115]``, M5
   south, 115.692, ``m_out_tdata[75]``, M5
   south, 115.788, ``m_out_tdata[83]``, M5
   south, 115.884, ``m_out_tdata[87]``, M5
   south, 116.364, ``m_out_tdata[77]``, M5
   south, 116.652, ``m_out_tuser[8]``, M5
   south, 116.748, ``m_out_tdata[243]``, M5
   south, 116.940, ``m_out_tdata[247]``, M5
   south, 117.036, ``m_out_tdata[118]``, M5
   south, 117.708, ``m_out_tdata[69]``, M5
   south, 117.804, ``m_out_tdata[86]``, M5
   south, 118.476, ``m_out_tdata[211]``, M5
   south, 118.572, ``m_out_tdata[237]``, M5
   south, 118.668, ``m_out_tdata[215]``, M5
   south, 118.956, ``m_out_tdata[235]``, M5
   south, 119.244, ``m_out_tdata[246]``, M5
   south, 119.532, ``m_out_tdata[96]``, M5
   south, 119.628, ``m_out_tdata[236]``, M5
   south, 119.724, ``m_out_tdata[230]``, M5
   south, 120.396, ``m_out_tdata[229]``, M5
   south, 120.492, ``m_out_tdata[214]``, M5
   south, 120.588, ``m_out_tdata[117]``, M5
   south, 121.068, ``m_out_tdata[64]``, M5
   south, 121.356, ``m_out_tdata[102]``, M5
   south, 121.452, ``m_out_tdata[113]``, M5
   south, 121.740, ``m_out_tdata[85]``, M5
   south, 122.412, ``m_out_tdata[213]``, M5
   south, 122.508, ``m_out_tdata[198]``, M5
   south, 122.604, ``m_out_tdata[203]``, M5
   south, 122.700, ``m_out_tdata[204]``, M5
   south, 122.796, ``m_out_tdata[205]``, M5
   south, 123.084, ``m_out_tdata[197]``, M5
   south, 123.564, ``m_out_tdata[245]``, M5
   south, 123.660, ``m_out_tdata[111]``, M5
   south, 123.948, ``m_out_tdata[99]``, M5
   south, 124.236, ``m_out_tdata[101]``, M5
   south, 124.716, ``m_out_tdata[103]``, M5
   south, 124.812, ``m_out_tdata[228]``, M5
   south, 124.908, ``m_out_tdata[207]``, M5
   south, 125.004, ``m_out_tdata[241]``, M5
   south, 125.484, ``m_out_tdata[199]``, M5
   south, 125.772, ``m_out_tdata[224]``, M5
   south, 125.964, ``m_out_tdata[231]``, M5
   south, 126.156, ``m_out_tdata[209]``, M5
   south, 126.252, ``m_out_tdata[192]``, M5
   south, 126.828, ``m_out_tdata[208]``, M5
   south, 126.924, ``m_out_tdata[239]``, M5
   south, 127.020, ``m_out_tdata[76]``, M5
   south, 127.404, ``m_out_tdata[226]``, M5
   south, 127.596, ``m_out_tdata[240]``, M5
   south, 127.692, ``m_out_tdata[196]``, M5
   south, 128.172, ``m_out_tdata[81]``, M5
   south, 128.268, ``m_out_tdata[70]``, M5
   south, 128.364, ``m_out_tdata[71]``, M5
   south, 128.460, ``m_out_tdata[67]``, M5
   south, 129.036, ``m_out_tdata[194]``, M5
   south, 129.132, ``m_out_tdata[112]``, M5
   south, 129.228, ``m_out_tdata[108]``, M5
   south, 129.324, ``m_out_tdata[80]``, M5
   south, 129.612, ``m_out_tdata[227]``, M5
   south, 130.188, ``m_out_tdata[195]``, M5
   south, 130.284, ``m_out_tdata[110]``, M5
   south, 130.380, ``m_out_tdata[68]``, M5
   south, 130.476, ``m_out_tdata[78]``, M5
   south, 131.148, ``m_out_tdata[79]``, M5
   south, 131.244, ``m_out_tdata[100]``, M5
   south, 131.340, ``m_out_tdata[66]``, M5
   south, 131.436, ``m_out_tdata[181]``, M5
   south, 132.012, ``m_out_tdata[116]``, M5
   south, 132.108, ``m_out_tdata[98]``, M5
   south, 132.204, ``m_out_tdata[114]``, M5
   south, 132.684, ``m_out_tdata[84]``, M5
   south, 132.780, ``m_out_tdata[82]``, M5
   south, 132.972, ``m_out_tdata[206]``, M5
   south, 133.356, ``m_out_tdata[73]``, M5
   south, 133.548, ``m_out_tdata[72]``, M5
   south, 133.836, ``m_out_tdata[238]``, M5
   south, 133.932, ``m_out_tdata[242]``, M5
   south, 134.028, ``m_out_tdata[244]``, M5
   south, 134.412, ``m_out_tdata[105]``, M5
   south, 134.796, ``m_out_tdata[210]``, M5
   south, 134.892, ``m_out_tdata[212]``, M5
   south, 135.468, ``m_out_tdata[149]``, M5
   south, 135.564, ``m_out_tdata[200]``, M5
   south, 135.660, ``m_out_tdata[132]``, M5
   south, 135.756, ``m_out_tdata[147]``, M5
   south, 136.044, ``m_out_tdata[145]``, M5
   south, 136.428, ``m_out_tdata[131]``, M5
   south, 136.524, ``m_out_tdata[232]``, M5
   south, 137.100, ``m_out_tdata[49]``, M5
   south, 137.196, ``m_out_tdata[35]``, M5
   south, 137.292, ``m_out_tdata[32]``, M5
   south, 137.388, ``m_out_tdata[179]``, M5
   south, 137.484, ``m_out_tdata[141]``, M5
   south, 137.580, ``m_out_tdata[173]``, M5
   south, 138.156, ``m_out_tdata[40]``, M5
   south, 138.348, ``m_out_tdata[180]``, M5
   south, 138.444, ``m_out_tdata[17]``, M5
   south, 138.540, ``m_out_tdata[3]``, M5
   south, 138.636, ``m_out_tdata[38]``, M5
   south, 138.732, ``m_out_tdata[174]``, M5
   south, 139.308, ``m_out_tdata[6]``, M5
   south, 139.404, ``m_out_tdata[136]``, M5
   south, 139.500, ``m_out_tdata[53]``, M5
   south, 139.596, ``m_out_tdata[164]``, M5
   south, 139.692, ``m_out_tdata[8]``, M5
   south, 139.884, ``m_out_tdata[20]``, M5
   south, 139.980, ``m_out_tdata[128]``, M5
   south, 140.172, ``m_out_tdata[160]``, M5
   south, 140.460, ``m_out_tdata[0]``, M5
   south, 140.556, ``m_out_tdata[143]``, M5
   south, 140.844, ``m_out_tdata[21]``, M5
   south, 140.940, ``m_out_tdata[36]``, M5
   south, 141.036, ``m_out_tdata[47]``, M5
   south, 141.516, ``m_out_tdata[163]``, M5
   south, 141.612, ``m_out_tdata[13]``, M5
   south, 141.708, ``m_out_tdata[177]``, M5
   south, 141.804, ``m_out_tdata[61]``, M5
   south, 141.996, ``m_out_tdata[201]``, M5
   south, 142.092, ``m_out_tdata[233]``, M5
   south, 142.188, ``m_out_tdata[168]``, M5
   south, 142.476, ``m_out_tdata[45]``, M5
   south, 142.668, ``m_out_tdata[4]``, M5
   south, 142.764, ``m_out_tdata[134]``, M5
   south, 142.860, ``m_out_tdata[15]``, M5
   south, 142.956, ``m_out_tdata[88]``, M5
   south, 143.052, ``m_out_tdata[255]``, M5
   south, 143.244, ``m_out_tdata[166]``, M5
   south, 143.436, ``m_out_tdata[51]``, M5
   south, 143.724, ``m_out_tdata[52]``, M5
   south, 143.820, ``m_out_tdata[41]``, M5
   south, 143.916, ``m_out_tdata[89]``, M5
   south, 144.108, ``m_out_tdata[104]``, M5
   south, 144.492, ``m_out_tdata[142]``, M5
   south, 144.588, ``m_out_tdata[183]``, M5
   south, 144.684, ``m_out_tdata[9]``, M5
   south, 144.876, ``m_out_tdata[165]``, M5
   south, 144.972, ``m_out_tdata[135]``, M5
   south, 145.068, ``m_out_tdata[60]``, M5
   south, 145.260, ``m_out_tdata[133]``, M5
   south, 145.356, ``m_out_tdata[19]``, M5
   south, 145.740, ``m_out_tdata[175]``, M5
   south, 145.836, ``m_out_tdata[146]``, M5
   south, 145.932, ``m_out_tdata[63]``, M5
   south, 146.316, ``m_out_tdata[178]``, M5
   south, 146.412, ``m_out_tdata[106]``, M5
   south, 146.508, ``m_out_tdata[97]``, M5
   south, 146.700, ``m_out_tdata[62]``, M5
   south, 146.892, ``m_out_tdata[65]``, M5
   south, 146.988, ``m_out_tdata[7]``, M5
   south, 147.276, ``m_out_tdata[137]``, M5
   south, 147.372, ``m_out_tdata[74]``, M5
   south, 147.564, ``m_out_tdata[169]``, M5
   south, 147.660, ``m_out_tdata[92]``, M5
   south, 147.756, ``m_out_tdata[48]``, M5
   south, 147.948, ``m_out_tdata[12]``, M5
   south, 148.140, ``m_out_tdata[93]``, M5
   south, 148.332, ``m_out_tdata[44]``, M5
   south, 148.428, ``m_out_tdata[225]``, M5
   south, 148.620, ``m_out_tdata[39]``, M5
   south, 149.004, ``m_out_tdata[91]``, M5
   south, 149.100, ``m_out_tdata[5]``, M5
   south, 149.196, ``m_out_tdata[151]``, M5
   south, 149.292, ``m_out_tdata[167]``, M5
   south, 149.388, ``m_out_tdata[95]``, M5
   south, 149.484, ``m_out_tdata[37]``, M5
   south, 149.580, ``m_out_tdata[90]``, M5
   south, 149.676, ``m_out_tdata[94]``, M5
   south, 149.772, ``m_out_tdata[144]``, M5
   south, 149.868, ``m_out_tdata[182]``, M5
   south, 149.964, ``m_out_tdata[193]``, M5
   south, 150.444, ``m_out_tdata[18]``, M5
   south, 150.540, ``m_out_tdata[29]``, M5
   south, 150.636, ``m_out_tdata[50]``, M5
   south, 150.924, ``m_out_tdata[26]``, M5
   south, 151.020, ``m_out_tdata[150]``, M5
   south, 151.116, ``m_out_tdata[16]``, M5
   south, 151.212, ``m_out_tdata[46]``, M5
   south, 151.308, ``m_out_tdata[28]``, M5
   south, 151.692, ``m_out_tdata[58]``, M5
   south, 151.788, ``m_out_tdata[140]``, M5
   south, 151.884, ``m_out_tdata[55]``, M5
   south, 151.980, ``m_out_tdata[27]``, M5
   south, 152.172, ``m_out_tdata[14]``, M5
   south, 152.364, ``m_out_tdata[22]``, M5
   south, 152.460, ``m_out_tdata[31]``, M5
   south, 152.652, ``m_out_tdata[202]``, M5
   south, 152.748, ``m_out_tdata[172]``, M5
   south, 152.940, ``m_out_tdata[234]``, M5
   south, 153.036, ``m_out_tdata[56]``, M5
   south, 153.132, ``m_out_tdata[23]``, M5
   south, 153.228, ``m_out_tdata[24]``, M5
   south, 153.420, ``m_out_tdata[54]``, M5
   south, 153.708, ``m_out_tdata[162]``, M5
   south, 153.804, ``m_out_tdata[30]``, M5
   south, 153.996, ``m_out_tdata[25]``, M5
   south, 154.092, ``m_out_tdata[34]``, M5
   south, 154.188, ``m_out_tdata[129]``, M5
   south, 154.284, ``m_out_tdata[57]``, M5
   south, 154.380, ``m_out_tdata[148]``, M5
   south, 154.476, ``m_out_tdata[161]``, M5
   south, 154.860, ``m_out_tdata[59]``, M5
   south, 154.956, ``m_out_tdata[2]``, M5
   south, 155.052, ``m_out_tdata[158]``, M5
   south, 155.148, ``m_out_tdata[10]``, M5
   south, 155.244, ``m_out_tdata[153]``, M5
   south, 155.340, ``m_out_tdata[1]``, M5
   south, 155.436, ``m_out_tdata[11]``, M5
   south, 155.532, ``m_out_tdata[152]``, M5
   south, 155.628, ``m_out_tdata[217]``, M5
   south, 155.724, ``m_out_tdata[222]``, M5
   south, 155.916, ``m_out_tdata[154]``, M5
   south, 156.012, ``m_out_tdata[138]``, M5
   south, 156.204, ``m_out_tdata[130]``, M5
   south, 156.300, ``m_out_tdata[221]``, M5
   south, 156.492, ``m_out_tdata[33]``, M5
   south, 156.588, ``m_out_tdata[157]``, M5
   south, 156.684, ``m_out_tdata[155]``, M5
   south, 157.068, ``m_out_tdata[156]``, M5
   south, 157.164, ``m_out_tdata[218]``, M5
   south, 157.260, ``m_out_tdata[159]``, M5
   south, 157.356, ``m_out_tdata[42]``, M5
   south, 157.452, ``m_out_tdata[43]``, M5
   south, 157.548, ``m_out_tdata[170]``, M5
   south, 157.644, ``m_out_tdata[216]``, M5
   south, 157.740, ``m_out_tdata[249]``, M5
   south, 157.932, ``m_out_tready``, M5
   south, 158.028, ``m_out_tdata[223]``, M5
   south, 158.124, ``m_out_tdata[220]``, M5
   south, 158.220, ``m_out_tdata[219]``, M5
   south, 158.316, ``m_out_tdata[171]``, M5
   south, 158.412, ``m_out_tvalid``, M5
   south, 158.508, ``m_out_tlast``, M5
   south, 158.604, ``m_out_tdata[176]``, M5
   south, 158.700, ``m_out_tdata[254]``, M5
   south, 159.276, ``m_out_tdata[139]``, M5
   south, 159.564, ``m_out_tdata[191]``, M5
   south, 159.948, ``m_out_tdata[253]``, M5
   south, 160.044, ``m_out_tdata[248]``, M5
   south, 160.140, ``m_out_tdata[250]``, M5
   south, 160.236, ``m_out_tdata[251]``, M5
   south, 160.332, ``m_out_tdata[252]``, M5
   south, 160.428, ``m_out_tuser[0]``, M5
   south, 160.524, ``m_out_tdata[188]``, M5
   south, 160.716, ``m_out_tdata[189]``, M5
   south, 160.812, ``m_out_tdata[185]``, M5
   south, 161.100, ``m_out_tdata[190]``, M5
   south, 161.196, ``m_out_tdata[187]``, M5
   south, 161.292, ``m_out_tdata[186]``, M5
   south, 161.388, ``m_out_tdata[184]``, M5
   south, 161.484, ``m_out_tdata[127]``, M5
   south, 161.580, ``m_out_tdata[126]``, M5
   south, 161.676, ``m_out_tdata[125]``, M5
   south, 161.772, ``m_out_tdata[124]``, M5
   south, 161.868, ``m_out_tdata[123]``, M5
   south, 161.964, ``m_out_tdata[122]``, M5
   south, 162.060, ``m_out_tdata[121]``, M5
   south, 162.156, ``m_out_tdata[120]``, M5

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
     - 1.4 to 26.1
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
     - 6.3
   * - ``apb_*`` inputs
     - ``pclk``
     - 40 % (2,000 ps)
     - ``BUFx2_ASAP7_75t_R``
     - 0.02 to 10.3
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 40 % (2,000 ps)
     - 5 fF
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - 40 % (296.3 ps)
     - ``BUFx2_ASAP7_75t_R``
     - 1.1 to 12.3
   * - ``scan_out``
     - ``clk``
     - 40 % (296.3 ps)
     - 5 fF
     -
   * - ``rst_n``, ``presetn``
     - own clock
     - one ``clk`` period from the pin to the synchroniser
     - ``BUFx2_ASAP7_75t_R``
     - 10.8 and 1.0
   * - ``clk``, ``pclk``
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     - 10.2 and 0.8

In shift every port is timed against the 10 ns tester clock with 40 % outside. Both SDC files
source the sign-off command's SDC procedures, which set each budget against a register whose
clock arrives at the mean, so a chip flow that reads them needs those procedures too. ``apb_penable``
is not used by the bridge, and ``apb_paddr[1:0]`` are ignored, so these pins have no timing
arc. The timing models at the slow and fast corners give each port's arcs against the edge at
the clock pin. Those of release 3.1's layout, which release 3.2 keeps, agree with the routed block
within 5.9 ps at the slow corner and 2.6 ps at the fast one, and every difference over 0.5 ps is on
the safe side. At the slow corner the earliest clock-to-output of ``m_out_tdata[0]`` is 5.9 ps
earlier in the model than in the block, the hold of ``m_out_tready`` 5.1 ps longer, and the latest
clock-to-output of ``m_out_tdata[0]`` 0.7 ps later. The models' delay
arcs carry no on-chip variation while their setup and hold checks do, so the chip must apply its
5 % cell derate to them as to its own cells.

Clocks
------

``clk`` (740.7 ps) and ``pclk`` (5 ns) are asynchronous to each other. Every path between them
ends on a two-flop synchroniser or on data that the request and acknowledge hold stable. In
shift both clocks come from one tester source at 100 MHz and are timed as one clock. The tree
of ``pclk`` is delayed at its root to the mean arrival of ``clk``.

.. list-table:: Mean clock arrival at the block's registers, from the clock pin (ps, late arrival with the 5 % derate, clock report of release-3.2-two-lane)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``, 21,848 sinks
     - 627
     - 434
     - 325
   * - ``pclk``, 91 sinks
     - 591
     - 409
     - 306

Sign-off counts the port budgets and port-register skew from the mean arrival of all ``clk``
sinks without the derate and with its own extraction, and puts it at 585, 407 and 306 ps at the
slow, typical and fast corners (``release-3.2-two-lane``).

The SRAMs are clocked ahead of the registers that drive them, by 33.5 ps at the least at the
fast corner (``g_anch[0]``), so the arrival at their clock pins is earlier than the mean above.
The chip sees this only through the models.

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

The block has 32 scan chains, 21,791 flops in all, with ``scan_in[i]`` and ``scan_out[i]`` on the
north edge of the west limb. Chain 31 holds 680 flops and the others 681. Chains 5 and 10 pass
through the ``pclk`` flops, with a lockup latch at each change of clock, four in all. The scan flops
have an inverting output, so a chain inverts the shifted data where it holds an odd number of
inversions. Chains 0, 2, 4, 16, 24 and 31 hold an even number and do not invert, and the other 26
chains invert. These figures come from the chain trace of the routed netlist of
``release-3.2-two-lane``, whose layout equals release 3.1's (``scripts/scan/trace_chains.py`` on
``6_final.v``), and its chain table lists every element of every chain. The scan shift simulation
(``make scan-sim`` with ``SCAN_NETLIST`` set to ``6_final.v``) passed on all 32 chains of that
netlist with these lengths and parities. A tester program must take the parities of the routed
netlist, because chains 0, 2, 4, 16 and 24 invert in the placed netlist.

These five chains lose one inversion in the ECO, where chain ends far from the port registers'
mean clock arrival change places with a flop of their chain, and at no other stage: the traces of
netlists written from the placed, clock-tree and routed databases before the ECO give them their
placed parity (``scripts/scan/parity_diff.py`` on each pair). Up to the ECO every scan input is
joined straight to the ``QN`` net of the flop before it, and the repairs keep the polarity at each
load, but they hang the way to ``scan_out`` behind inverters that also feed logic. At a chain's
tail the ECO moves onto the new last flop only the repeaters that serve ``scan_out`` alone. The
inverter ahead of them stays on the old last flop and leaves the chain. The function is unchanged,
since that inverter still drives its logic.

.. list-table::
   :header-rows: 1
   :widths: 8 34 38 20

   * - Chain
     - Old last flop
     - New last flop
     - Inverter left behind
   * - 0
     - ``u_grad_in.ready_q``
     - ``u_grad_in.pin_data[105]``
     - ``rebuffer3459``
   * - 2
     - ``u_flow_in.head_tile[6]``
     - ``u_grad_in.skid_user[1]``
     - ``_095173_``
   * - 4
     - ``u_flow_in.skid_valid``
     - ``u_gather.back_bank[3].read_q[30]``
     - ``rebuffer17897``
   * - 16
     - ``u_seq.hold_q[0]``
     - ``u_gather.anch_bank[1].data_q[27]``
     - ``rebuffer20583``
   * - 24
     - ``u_gather.sor_cycle_q[0][1][0]``
     - ``u_out.g_entry[1].data[91]``
     - ``rebuffer16049``

The other 17 tails that the ECO moved kept their chain's parity, and a move at a chain's head keeps
the parity. Both equivalence proofs take the scan outputs off, and the scan shift simulation reads
its parities from the netlist it simulates, so no check compares the routed parities with the
placed ones. The derivative's chains change in the same way (Four-lane derivative, synthesis to
routed layout, section Scan chain parity).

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

The block's supply pins are its M7 straps, vertical, 0.544 um wide, 26 for each net at a pitch
of 10.8 um. The VSS straps are centred at x = 2.000 + 10.8 k um and the VDD straps at
x = 2.960 + 10.8 k um (k = 0 to 25). The 19 straps of each net in the west limb run the full
height, and the 7 east of the limb (from x = 207.2 um) end at y = 173.277 um, below the notch.
The abstract also shows the rail and strap ends at the outline as supply pin shapes, on M1, M2
and M6 for VDD and on M1, M2, M5 and M6 for VSS. The chip must connect only to the M7 straps.

The chip's horizontal M8 straps, one for each net every 20 um, feed the block where they cross
the M7 straps of their net, with M7 to M8 vias at every crossing, over the whole height of the
limb and the south part.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - static drop inside the block, from the M7 straps, each rail
     - 0.70 % (4.9 mV) on VDD and 0.84 % (5.9 mV) on VSS, against a limit of 3 % (sign-off
       ``ir`` check of the release run ``release-3.2-two-lane``)
   * - supplies in that analysis
     - ideal at every M7 strap of each net
   * - SRAM power in that analysis
     - 3 mW for each of the 19 SRAMs, 57 mW in all, every SRAM active
   * - remainder for the chip grid to the M7 straps
     - 2.16 % of the supply (3 % less the 0.84 % on VSS), since the drops of the two levels add

Standard-cell power of release 3.1's routed layout, which release 3.2 keeps, is given below in mW
(run ``release-3.1-two-lane``, ``make power-report`` with the activity that ``make check-power``
recorded on the same layout). It comes from the layout's parasitics and the gate-level activity of
the three bench loads. At the typical corner idle takes 2.7 % and the partial load 42.0 % of the
sustained power, against the specification's 15 % and 52 %. At the slow corner, where leakage
weighs more, the shares are 6.2 % and 44.1 %, and at the fast corner 2.5 % and 41.8 %.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Typical
     - Slow
     - Fast
   * - idle
     - 0.95
     - 1.79
     - 1.11
   * - partial, 40 % of the tile rate
     - 14.57
     - 12.73
     - 18.72
   * - sustained
     - 34.69
     - 28.87
     - 44.73

By their model the SRAMs come to 2.4 mW at idle, 30.1 mW at the partial load and 71.5 mW at the
sustained load, and the grid's assumption puts them at 57 mW. The model figures rest on the macros'
one typical view at every corner, so both SRAM figures are estimates. Sign-off's power check of
``release-3.2-two-lane`` gave 163.1 mW in all over the bench run ``workload`` at the typical corner,
129.1 mW of it in the macros.

Layers and keep-outs
--------------------

The block routes signals on M2 to M7 and uses M1 only for the rails and cell pins. Its grid
has M1 and M2 rails, M5 and M6 straps, and the M7 straps that carry the supply pins. M8 and M9
carry nothing of the block and are left to the chip grid and chip routing over the whole
outline.

In the abstract, M1 to M7 are blocked over the whole L, and the notch carries no shape on any
layer. The chip may route on M8 and M9 over the block, and on every layer in the notch.

.. list-table:: Routed wire by layer (last detailed routing of the ECO stage of release-3.2-two-lane)
   :header-rows: 1
   :widths: 40 30

   * - Layer
     - Length (mm)
   * - M2
     - 138.5
   * - M3
     - 345.8
   * - M4
     - 240.3
   * - M5
     - 354.2
   * - M6
     - 278.4
   * - M7
     - 203.0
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
the chip balances its clock to the block's mean arrival. At the slow corner the models of release
3.1's layout, which release 3.2 keeps, ask for a hold of 423.2 ps (``s_flow_tdata[0]``) and
421.3 ps (``s_grad_tdata[0]``) after the edge at the ``clk`` pin, which that balance covers.

Throughput
----------

The block is built with two relaxation lanes. Tiles do not overlap, and in the bench run
``workload`` on the routed netlist of ``route-32`` they follow each other every 40,123 ``clk``
cycles, of which 40,118 lie between a tile's first input beat and its last output beat. The
block therefore refines 3,136 pixels every 29.7 us, about 105 Mpx/s at 1.35 GHz. The scope's
cameras give about 155 Mpx/s, so one instance refines about two thirds of it.

The SoC must provide the following around it:

- Both input tiles at one beat a cycle during the load (1,312 flow beats of 32 bytes and 512
  gradient beats of 16 bytes), and a consumer that takes the 392 output beats at one a cycle,
  or the tile period grows.
- Storage for the flow engine's next tile (about 50 kB), or a flow engine that can stall for as
  long, because both inputs hold ``tready`` low from the end of a load until the tile's last
  output beat, about 38,800 cycles.
- A plan for the remaining third of the pixel rate. With four lanes a tile takes about 23,055
  cycles (184 Mpx/s), but the block then exceeds its planned size.

Release 2.1
-----------

Release 2.1 adds the read-only register CONFIG at 0x014, whose bits 3:0 read 2, the lane count
of this block, and raises ID to 0x4F465202 (interface description, section Registers). A release
2.0 block reads ID as 0x4F465201 and answers an access to 0x014 with PSLVERR and read data 0.
Software must identify the release by ID, because an access within eight ``pclk`` cycles of the
end of a core reset gets the same answer from either release.

The change is made on the release 2.0 layout. It adds 10 cells named ``u_config_*`` and routes 27
nets again, and it removes, resizes and moves no released cell. The frozen check of the change
found no change to the ports, pins, pin order, outline, clock tree or placement, so the outline,
pins, clocks and scan chains given here hold for release 2.1 too. By the change's own timing the
clock arrival at a ``clk`` register moved by 1.06 ps at the most. The hand-off views of release
2.1 are written from the change's database by ``make config-views``, under the same cell name,
``merapi_ofr``. ``make config-views-pins`` found the abstract's 833 pins equal to release 2.0's, in
the same order, and the outline the same (282.744 by 288.9 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.0
     - Release 2.1
   * - ID
     - 0x4F465201
     - 0x4F465202
   * - access to 0x014
     - PSLVERR, reads 0
     - reads 0x2, a write changes nothing
   * - hand-off views
     - ``make views``
     - ``make config-views``
   * - worst setup slack, the change's own timing
     - +3.87 ps
     - +3.95 ps
   * - worst hold slack, the change's own timing
     - +10.14 ps
     - +10.14 ps
   * - LEF pins against release 2.0's
     -
     - equal, 833 pins
   * - whole sign-off run
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, run ``release-2.1-two-lane``

The power report of the change (``make config-power-report``) gave release 2.0's figures at each
load and corner to 0.01 mW.
The timing models of release 2.1 differ from its routed block by 1.0 ps at the most, as release
2.0's did.

Spare cells
-----------

From revision B the block carries clusters of spare cells for metal-only changes, named
``spare_N_ROLE``, where N is the cluster (specification, section Revision B). The hand-off views
include ``merapi_ofr_spares.csv``, written by ``make views`` from the final DEF, which lists every
spare cell with its cell, placed corner and orientation in um, and cluster. A metal-only change
takes the spares of the cluster nearest the logic that it changes, so that no new wire is longer
than about 25 um. It disconnects each input that it uses from the cluster's tie net
(``spare_N_low`` or ``spare_N_high``), connects it to the logic, and connects the spare's output.
A spare flip-flop's clock pin already lies on a gated ``clk`` net, which the change may move to
another clock gate's output. Inputs that the change does not use stay on their tie nets. Base
layers, placement and every other cell stay as they are, and only the changed nets are routed
again.

Known limitations
-----------------

The release run ``release-3.2-two-lane`` (``make signoff`` of commit ``bbbae1b`` from a clean
clone) gave ``SIGNOFF PASS`` with 29 checks passed, and every own check passed. The figures nearest
their limits are these:

- Setup is met by 9.6 ps at the slow corner, and hold by 4.7 ps in shift mode at the fast corner.
- The port registers lie at most 32.9 ps from their mean clock arrival at the slow corner
  (``u_flow_in.pin_data[122]``), against the 37 ps limit, and none of the 1,025 is over.
- Utilization is 61.9 % of the L, within 61.5 % to 62.5 %.
- Clock-pin slew reaches 33.3 ps at the typical corner, against 60 ps.

The design also has these limitations:

- ``g_anch[0]`` is clocked 33.5 ps ahead of its input registers at the fast corner, the least of
  the 19 SRAMs. The specification aims at 70 ps and requires only that no SRAM is clocked after
  its input registers, and every SRAM pin group meets hold (22.4 ps at the worst, on the
  address).
- Two lanes give 40,123 cycles a tile and about 105 Mpx/s, below the 155 Mpx/s of the scope.
