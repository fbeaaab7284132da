Integration of the four-lane derivative
=======================================

``merapi_ofr_x4`` is the four-lane build of Merapi-OFR: the same RTL, ports, protocol, registers,
clocks, resets and test pins as the two-lane block ``merapi_ofr``, whose integration notes
(Integration) hold everything that this document does not repeat. What differs for an integrator is
the cell name, the outline and pin positions, the clock arrivals, the scan chains, the power, the
throughput and, from release 2.1, the lane count that CONFIG reads. The RTL's top module is
``merapi_ofr`` in both builds, since the testbench instantiates it; the hand-off views name the cell
``merapi_ofr_x4``, so that one build's views cannot be taken for the other's, and both can stand in
one chip.

Revision B is laid out again from the RTL on release 2.1's outline (312.174 x 288.900 um), so its
placement and routing are its own. Its pins keep release 2.1's order, layers and edges, but 540 of
the 833 moved along their edges in release 3.1, because the flow places the stream pins from each
placement (``make x4-views-pins`` fails for that reason, and ``signoff/pending`` lists it). The pin
table, the timing models, the clock arrivals, the spare cells, the scan chains and the power section
give the figures of release 3.2's routed layout (run ``release-3.2-x4``), whose pins and spare cells
equal release 3.1's, since release 3.2 changed only the ECO on the routed layout. Unless a table or
paragraph names another source, the other figures here still come from the routed layout of run
``x4-17`` (``make x4-layout`` with the flow of commit ``ab72c1e``; Four-lane derivative, synthesis
to routed layout) and from the hand-off views written from it by ``make x4-views``; release 3.2's
sign-off figures for the same items are in the run record Release 3.2. Release 2.1 changed the
registers by a change on that layout, described under Release 2.1.

Views
-----

``make x4-views`` writes the views under the flow's name, checks them (abstract against the
layout, each timing model against the routed netlist at its corner), and then writes the copies
that are handed over, with the cell renamed by ``scripts/views/rename_cell.py``. Each renamed text
view names the cell only where expected and gives back the checked view byte for byte when the
name is replaced again; the renamed GDS equals the checked one by a KLayout layout comparison
once its top cell is named back. The checked views stay in ``as_built/``.

The views of release 2.1 are written in the same way from the change's database by
``make x4-config-views``, under the same cell name, ``merapi_ofr_x4``, and with the same pins in
the layout, and ``make x4-config-views-pins`` found the abstract's 833 pins equal to release 2.0's,
in the same order.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``merapi_ofr_x4.gds``
     - the routed layout merged with the cells' GDS, top cell ``merapi_ofr_x4``
   * - ``merapi_ofr_x4.lef``
     - the abstract, ``MACRO merapi_ofr_x4``: M1 to M7 blocked over the L, the notch and M8 and
       M9 free
   * - ``merapi_ofr_x4_slow.lib``, ``merapi_ofr_x4_fast.lib``
     - timing models, cell ``merapi_ofr_x4``, each corner written in a session of its own
   * - ``merapi_ofr_x4.v``
     - the routed netlist, module ``merapi_ofr_x4``
   * - ``merapi_ofr_x4.spef``
     - the routed parasitics, ``*DESIGN "merapi_ofr_x4"``
   * - ``merapi_ofr_x4.func.sdc``, ``merapi_ofr_x4.shift.sdc``
     - the constraints of the two modes, the same as the two-lane block's

Outline
-------

The die origin is the south-west corner of the bounding box. The notch's corner comes from the
abstract check of ``make x4-views``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - From (um)
     - To (um)
   * - bounding box
     - (0, 0)
     - (312.174, 288.900)
   * - notch, kept free on every layer
     - (218.538, 173.349)
     - (312.174, 288.900)
   * - west limb, full height
     - (0, 0)
     - (218.538, 288.900)
   * - south part, east of the limb
     - (218.538, 0)
     - (312.174, 173.349)

The bounding box is 90,187 um2, 9,532 um2 more than the two-lane block's, with the same height.
The notch takes 30.0 % of the width and 40.0 % of the height (10,820 um2), so the L covers
79,367 um2. The pins stay on the same sides as at two lanes: the stream inputs, ``clk`` and
``rst_n`` on the west edge, the output stream on the south edge, APB and test pins on the north
edge of the west limb.

Pins
----

Every signal pin is a single shape at the outline, as at two lanes: M4 on the west edge and M5
on the north and south edges.

.. pin table begin

Ports by edge, from the routed layout of run ``release-3.2-x4`` (written by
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
     - 0.780
     - 208.236
   * - ``s_flow_tready``
     - west
     - M4
     - 1
     - 2.412
     - 2.412
   * - ``s_flow_tuser``
     - west
     - M4
     - 9
     - 4.140
     - 11.820
   * - ``s_flow_tlast``
     - west
     - M4
     - 1
     - 9.516
     - 9.516
   * - ``s_flow_tvalid``
     - west
     - M4
     - 1
     - 11.532
     - 11.532
   * - ``rst_n``
     - west
     - M4
     - 1
     - 42.732
     - 42.732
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
     - 145.068
     - 145.068
   * - ``scan_in``
     - north
     - M5
     - 32
     - 14.028
     - 63.180
   * - ``apb_penable``
     - north
     - M5
     - 1
     - 14.124
     - 14.124
   * - ``apb_paddr``
     - north
     - M5
     - 12
     - 14.220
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
     - 57.132
     - 57.132
   * - ``scan_out``
     - north
     - M5
     - 32
     - 57.228
     - 60.492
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
     - 106.284
     - 183.084
   * - ``m_out_tdata``
     - south
     - M5
     - 256
     - 121.836
     - 185.196
   * - ``m_out_tready``
     - south
     - M5
     - 1
     - 177.612
     - 177.612
   * - ``m_out_tvalid``
     - south
     - M5
     - 1
     - 178.764
     - 178.764
   * - ``m_out_tlast``
     - south
     - M5
     - 1
     - 179.628
     - 179.628

Every pin, by edge and position:

.. csv-table::
   :header: Edge, Position, Pin, Layer
   :widths: 15 20 45 20

   west, 0.156, ``s_grad_tdata[0]``, M4
   west, 0.540, ``s_grad_tdata[1]``, M4
   west, 0.780, ``s_flow_tdata[218]``, M4
   west, 0.876, ``s_grad_tdata[2]``, M4
   west, 0.972, ``s_flow_tdata[92]``, M4
   west, 1.068, ``s_flow_tdata[155]``, M4
   west, 1.260, ``s_grad_tdata[3]``, M4
   west, 1.548, ``s_flow_tdata[185]``, M4
   west, 1.596, ``s_grad_tdata[4]``, M4
   west, 1.980, ``s_grad_tdata[5]``, M4
   west, 2.220, ``s_flow_tdata[254]``, M4
   west, 2.316, ``s_grad_tdata[6]``, M4
   west, 2.412, ``s_flow_tready``, M4
   west, 2.508, ``s_flow_tdata[216]``, M4
   west, 2.604, ``s_flow_tdata[124]``, M4
   west, 2.700, ``s_grad_tdata[7]``, M4
   west, 2.892, ``s_flow_tdata[31]``, M4
   west, 3.036, ``s_grad_tdata[8]``, M4
   west, 3.180, ``s_flow_tdata[186]``, M4
   west, 3.372, ``s_grad_tdata[9]``, M4
   west, 3.756, ``s_grad_tdata[10]``, M4
   west, 4.092, ``s_grad_tdata[11]``, M4
   west, 4.140, ``s_flow_tuser[2]``, M4
   west, 4.332, ``s_flow_tdata[62]``, M4
   west, 4.476, ``s_grad_tdata[12]``, M4
   west, 4.620, ``s_flow_tuser[1]``, M4
   west, 4.716, ``s_flow_tdata[251]``, M4
   west, 4.812, ``s_grad_tdata[13]``, M4
   west, 4.908, ``s_flow_tdata[26]``, M4
   west, 5.004, ``s_flow_tdata[91]``, M4
   west, 5.196, ``s_grad_tdata[14]``, M4
   west, 5.484, ``s_flow_tuser[8]``, M4
   west, 5.532, ``s_grad_tdata[15]``, M4
   west, 5.580, ``s_flow_tuser[6]``, M4
   west, 5.676, ``s_flow_tdata[120]``, M4
   west, 5.772, ``s_flow_tdata[217]``, M4
   west, 5.868, ``s_flow_tuser[7]``, M4
   west, 5.916, ``s_grad_tdata[16]``, M4
   west, 6.060, ``s_flow_tuser[3]``, M4
   west, 6.156, ``s_flow_tdata[152]``, M4
   west, 6.252, ``s_grad_tdata[17]``, M4
   west, 6.348, ``s_flow_tuser[4]``, M4
   west, 6.444, ``s_flow_tdata[191]``, M4
   west, 6.588, ``s_grad_tdata[18]``, M4
   west, 6.732, ``s_flow_tdata[61]``, M4
   west, 6.828, ``s_flow_tdata[250]``, M4
   west, 6.924, ``s_flow_tdata[60]``, M4
   west, 6.972, ``s_grad_tdata[19]``, M4
   west, 7.116, ``s_flow_tdata[89]``, M4
   west, 7.212, ``s_flow_tdata[58]``, M4
   west, 7.308, ``s_grad_tdata[20]``, M4
   west, 7.404, ``s_flow_tdata[28]``, M4
   west, 7.692, ``s_grad_tdata[21]``, M4
   west, 7.788, ``s_flow_tdata[219]``, M4
   west, 7.980, ``s_flow_tdata[189]``, M4
   west, 8.028, ``s_grad_tdata[22]``, M4
   west, 8.076, ``s_flow_tdata[154]``, M4
   west, 8.268, ``s_flow_tdata[29]``, M4
   west, 8.364, ``s_flow_tdata[27]``, M4
   west, 8.412, ``s_grad_tdata[23]``, M4
   west, 8.556, ``s_flow_tdata[187]``, M4
   west, 8.652, ``s_flow_tdata[255]``, M4
   west, 8.748, ``s_grad_tdata[24]``, M4
   west, 8.844, ``s_flow_tuser[5]``, M4
   west, 8.940, ``s_flow_tdata[126]``, M4
   west, 9.084, ``s_grad_tdata[25]``, M4
   west, 9.132, ``s_flow_tdata[121]``, M4
   west, 9.228, ``s_flow_tdata[125]``, M4
   west, 9.324, ``s_flow_tdata[127]``, M4
   west, 9.420, ``s_flow_tdata[94]``, M4
   west, 9.468, ``s_grad_tdata[26]``, M4
   west, 9.516, ``s_flow_tlast``, M4
   west, 9.612, ``s_flow_tdata[59]``, M4
   west, 9.708, ``s_flow_tdata[57]``, M4
   west, 9.804, ``s_grad_tdata[27]``, M4
   west, 9.900, ``s_flow_tdata[90]``, M4
   west, 9.996, ``s_flow_tdata[63]``, M4
   west, 10.092, ``s_flow_tdata[249]``, M4
   west, 10.188, ``s_grad_tdata[28]``, M4
   west, 10.476, ``s_flow_tdata[123]``, M4
   west, 10.524, ``s_grad_tdata[29]``, M4
   west, 10.668, ``s_flow_tdata[158]``, M4
   west, 10.764, ``s_flow_tdata[32]``, M4
   west, 10.860, ``s_flow_tdata[153]``, M4
   west, 10.908, ``s_grad_tdata[30]``, M4
   west, 10.956, ``s_flow_tdata[253]``, M4
   west, 11.052, ``s_flow_tdata[96]``, M4
   west, 11.244, ``s_grad_tdata[31]``, M4
   west, 11.340, ``s_flow_tdata[223]``, M4
   west, 11.436, ``s_flow_tdata[159]``, M4
   west, 11.532, ``s_flow_tvalid``, M4
   west, 11.628, ``s_grad_tdata[32]``, M4
   west, 11.724, ``s_flow_tdata[184]``, M4
   west, 11.820, ``s_flow_tuser[0]``, M4
   west, 11.916, ``s_flow_tdata[221]``, M4
   west, 11.964, ``s_grad_tdata[33]``, M4
   west, 12.012, ``s_flow_tdata[248]``, M4
   west, 12.108, ``s_flow_tdata[222]``, M4
   west, 12.300, ``s_grad_tdata[34]``, M4
   west, 12.588, ``s_flow_tdata[88]``, M4
   west, 12.684, ``s_grad_tdata[35]``, M4
   west, 12.876, ``s_flow_tdata[25]``, M4
   west, 13.020, ``s_grad_tdata[36]``, M4
   west, 13.164, ``s_flow_tdata[190]``, M4
   west, 13.356, ``s_flow_tdata[188]``, M4
   west, 13.404, ``s_grad_tdata[37]``, M4
   west, 13.644, ``s_flow_tdata[30]``, M4
   west, 13.740, ``s_grad_tdata[38]``, M4
   west, 13.836, ``s_flow_tdata[95]``, M4
   west, 14.124, ``s_grad_tdata[39]``, M4
   west, 14.220, ``s_flow_tdata[56]``, M4
   west, 14.460, ``s_grad_tdata[40]``, M4
   west, 14.604, ``s_flow_tdata[156]``, M4
   west, 14.844, ``s_grad_tdata[41]``, M4
   west, 14.988, ``s_flow_tdata[93]``, M4
   west, 15.180, ``s_grad_tdata[42]``, M4
   west, 15.516, ``s_grad_tdata[43]``, M4
   west, 15.756, ``s_flow_tdata[157]``, M4
   west, 15.900, ``s_grad_tdata[44]``, M4
   west, 16.236, ``s_grad_tdata[45]``, M4
   west, 16.332, ``s_flow_tdata[122]``, M4
   west, 16.524, ``s_flow_tdata[24]``, M4
   west, 16.620, ``s_grad_tdata[46]``, M4
   west, 16.956, ``s_grad_tdata[47]``, M4
   west, 17.340, ``s_grad_tdata[48]``, M4
   west, 17.676, ``s_grad_tdata[49]``, M4
   west, 18.060, ``s_grad_tdata[50]``, M4
   west, 18.396, ``s_grad_tdata[51]``, M4
   west, 18.732, ``s_grad_tdata[52]``, M4
   west, 19.116, ``s_grad_tdata[53]``, M4
   west, 19.452, ``s_grad_tdata[54]``, M4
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
   west, 42.732, ``rst_n``, M4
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
   west, 83.436, ``s_flow_tdata[136]``, M4
   west, 83.820, ``s_flow_tdata[50]``, M4
   west, 83.916, ``s_flow_tdata[22]``, M4
   west, 84.012, ``s_flow_tdata[208]``, M4
   west, 84.204, ``s_flow_tdata[237]``, M4
   west, 84.588, ``s_flow_tdata[182]``, M4
   west, 84.684, ``s_flow_tdata[78]``, M4
   west, 84.780, ``s_flow_tdata[214]``, M4
   west, 84.876, ``s_flow_tdata[102]``, M4
   west, 84.972, ``s_flow_tdata[131]``, M4
   west, 86.028, ``s_flow_tdata[220]``, M4
   west, 87.276, ``s_flow_tdata[150]``, M4
   west, 88.524, ``s_flow_tdata[180]``, M4
   west, 145.068, ``clk``, M4
   west, 152.268, ``s_flow_tdata[133]``, M4
   west, 153.420, ``s_flow_tdata[242]``, M4
   west, 154.380, ``s_flow_tdata[198]``, M4
   west, 154.956, ``s_flow_tdata[66]``, M4
   west, 158.412, ``s_flow_tdata[167]``, M4
   west, 160.428, ``s_flow_tdata[209]``, M4
   west, 161.964, ``s_flow_tdata[68]``, M4
   west, 162.060, ``s_flow_tdata[9]``, M4
   west, 162.156, ``s_flow_tdata[206]``, M4
   west, 162.252, ``s_flow_tdata[224]``, M4
   west, 162.348, ``s_flow_tdata[74]``, M4
   west, 162.444, ``s_flow_tdata[170]``, M4
   west, 162.540, ``s_flow_tdata[246]``, M4
   west, 162.636, ``s_flow_tdata[215]``, M4
   west, 162.732, ``s_flow_tdata[64]``, M4
   west, 162.828, ``s_flow_tdata[139]``, M4
   west, 162.924, ``s_flow_tdata[145]``, M4
   west, 163.020, ``s_flow_tdata[41]``, M4
   west, 163.116, ``s_flow_tdata[245]``, M4
   west, 163.212, ``s_flow_tdata[165]``, M4
   west, 163.308, ``s_flow_tdata[3]``, M4
   west, 163.404, ``s_flow_tdata[205]``, M4
   west, 163.500, ``s_flow_tdata[103]``, M4
   west, 163.596, ``s_flow_tdata[137]``, M4
   west, 163.692, ``s_flow_tdata[98]``, M4
   west, 163.788, ``s_flow_tdata[80]``, M4
   west, 163.884, ``s_flow_tdata[134]``, M4
   west, 163.980, ``s_flow_tdata[161]``, M4
   west, 164.076, ``s_flow_tdata[172]``, M4
   west, 164.172, ``s_flow_tdata[75]``, M4
   west, 164.268, ``s_flow_tdata[108]``, M4
   west, 164.364, ``s_flow_tdata[174]``, M4
   west, 164.460, ``s_flow_tdata[109]``, M4
   west, 164.556, ``s_flow_tdata[1]``, M4
   west, 164.652, ``s_flow_tdata[235]``, M4
   west, 164.748, ``s_flow_tdata[76]``, M4
   west, 164.844, ``s_flow_tdata[5]``, M4
   west, 164.940, ``s_flow_tdata[138]``, M4
   west, 165.036, ``s_flow_tdata[112]``, M4
   west, 165.132, ``s_flow_tdata[199]``, M4
   west, 165.228, ``s_flow_tdata[171]``, M4
   west, 165.324, ``s_flow_tdata[47]``, M4
   west, 165.420, ``s_flow_tdata[194]``, M4
   west, 165.516, ``s_flow_tdata[114]``, M4
   west, 165.612, ``s_flow_tdata[43]``, M4
   west, 165.708, ``s_flow_tdata[52]``, M4
   west, 165.804, ``s_flow_tdata[166]``, M4
   west, 165.900, ``s_flow_tdata[48]``, M4
   west, 165.996, ``s_flow_tdata[55]``, M4
   west, 166.092, ``s_flow_tdata[144]``, M4
   west, 166.188, ``s_flow_tdata[111]``, M4
   west, 166.284, ``s_flow_tdata[15]``, M4
   west, 166.380, ``s_flow_tdata[240]``, M4
   west, 166.476, ``s_flow_tdata[210]``, M4
   west, 166.572, ``s_flow_tdata[212]``, M4
   west, 166.668, ``s_flow_tdata[51]``, M4
   west, 166.764, ``s_flow_tdata[0]``, M4
   west, 166.860, ``s_flow_tdata[203]``, M4
   west, 166.956, ``s_flow_tdata[207]``, M4
   west, 167.052, ``s_flow_tdata[140]``, M4
   west, 167.148, ``s_flow_tdata[228]``, M4
   west, 167.244, ``s_flow_tdata[116]``, M4
   west, 167.340, ``s_flow_tdata[81]``, M4
   west, 167.436, ``s_flow_tdata[229]``, M4
   west, 167.532, ``s_flow_tdata[97]``, M4
   west, 167.628, ``s_flow_tdata[65]``, M4
   west, 167.724, ``s_flow_tdata[40]``, M4
   west, 167.820, ``s_flow_tdata[35]``, M4
   west, 167.916, ``s_flow_tdata[82]``, M4
   west, 168.012, ``s_flow_tdata[162]``, M4
   west, 168.108, ``s_flow_tdata[49]``, M4
   west, 168.204, ``s_flow_tdata[86]``, M4
   west, 168.300, ``s_flow_tdata[106]``, M4
   west, 168.396, ``s_flow_tdata[241]``, M4
   west, 168.492, ``s_flow_tdata[247]``, M4
   west, 168.588, ``s_flow_tdata[44]``, M4
   west, 168.684, ``s_flow_tdata[79]``, M4
   west, 168.780, ``s_flow_tdata[4]``, M4
   west, 168.876, ``s_flow_tdata[168]``, M4
   west, 168.972, ``s_flow_tdata[7]``, M4
   west, 169.068, ``s_flow_tdata[148]``, M4
   west, 169.164, ``s_flow_tdata[175]``, M4
   west, 169.260, ``s_flow_tdata[99]``, M4
   west, 169.356, ``s_flow_tdata[230]``, M4
   west, 169.452, ``s_flow_tdata[39]``, M4
   west, 169.548, ``s_flow_tdata[42]``, M4
   west, 169.644, ``s_flow_tdata[77]``, M4
   west, 169.740, ``s_flow_tdata[232]``, M4
   west, 169.836, ``s_flow_tdata[244]``, M4
   west, 169.932, ``s_flow_tdata[46]``, M4
   west, 170.028, ``s_flow_tdata[200]``, M4
   west, 170.124, ``s_flow_tdata[225]``, M4
   west, 170.220, ``s_flow_tdata[135]``, M4
   west, 170.316, ``s_flow_tdata[164]``, M4
   west, 170.412, ``s_flow_tdata[20]``, M4
   west, 170.508, ``s_flow_tdata[12]``, M4
   west, 170.604, ``s_flow_tdata[173]``, M4
   west, 170.700, ``s_flow_tdata[87]``, M4
   west, 170.796, ``s_flow_tdata[69]``, M4
   west, 170.892, ``s_flow_tdata[72]``, M4
   west, 170.988, ``s_flow_tdata[83]``, M4
   west, 171.084, ``s_flow_tdata[6]``, M4
   west, 171.180, ``s_flow_tdata[213]``, M4
   west, 171.276, ``s_flow_tdata[107]``, M4
   west, 171.372, ``s_flow_tdata[183]``, M4
   west, 171.468, ``s_flow_tdata[130]``, M4
   west, 171.564, ``s_flow_tdata[54]``, M4
   west, 171.660, ``s_flow_tdata[11]``, M4
   west, 171.756, ``s_flow_tdata[243]``, M4
   west, 171.852, ``s_flow_tdata[234]``, M4
   west, 171.948, ``s_flow_tdata[33]``, M4
   west, 172.044, ``s_flow_tdata[8]``, M4
   west, 172.140, ``s_flow_tdata[196]``, M4
   west, 172.236, ``s_flow_tdata[239]``, M4
   west, 172.332, ``s_flow_tdata[177]``, M4
   west, 172.428, ``s_flow_tdata[149]``, M4
   west, 172.524, ``s_flow_tdata[14]``, M4
   west, 172.620, ``s_flow_tdata[73]``, M4
   west, 172.716, ``s_flow_tdata[143]``, M4
   west, 172.812, ``s_flow_tdata[105]``, M4
   west, 172.908, ``s_flow_tdata[129]``, M4
   west, 173.004, ``s_flow_tdata[85]``, M4
   west, 173.100, ``s_flow_tdata[151]``, M4
   west, 173.196, ``s_flow_tdata[146]``, M4
   west, 173.292, ``s_flow_tdata[238]``, M4
   west, 173.388, ``s_flow_tdata[84]``, M4
   west, 173.484, ``s_flow_tdata[38]``, M4
   west, 173.580, ``s_flow_tdata[70]``, M4
   west, 173.676, ``s_flow_tdata[147]``, M4
   west, 173.772, ``s_flow_tdata[37]``, M4
   west, 173.868, ``s_flow_tdata[252]``, M4
   west, 173.964, ``s_flow_tdata[163]``, M4
   west, 174.060, ``s_flow_tdata[71]``, M4
   west, 174.156, ``s_flow_tdata[201]``, M4
   west, 174.252, ``s_flow_tdata[193]``, M4
   west, 174.348, ``s_flow_tdata[115]``, M4
   west, 174.444, ``s_flow_tdata[34]``, M4
   west, 174.540, ``s_flow_tdata[181]``, M4
   west, 174.636, ``s_flow_tdata[101]``, M4
   west, 174.732, ``s_flow_tdata[100]``, M4
   west, 174.828, ``s_flow_tdata[141]``, M4
   west, 174.924, ``s_flow_tdata[227]``, M4
   west, 175.020, ``s_flow_tdata[192]``, M4
   west, 175.116, ``s_flow_tdata[211]``, M4
   west, 175.212, ``s_flow_tdata[36]``, M4
   west, 175.308, ``s_flow_tdata[17]``, M4
   west, 175.404, ``s_flow_tdata[231]``, M4
   west, 175.500, ``s_flow_tdata[18]``, M4
   west, 175.596, ``s_flow_tdata[45]``, M4
   west, 175.692, ``s_flow_tdata[13]``, M4
   west, 175.788, ``s_flow_tdata[226]``, M4
   west, 175.884, ``s_flow_tdata[113]``, M4
   west, 175.980, ``s_flow_tdata[195]``, M4
   west, 176.076, ``s_flow_tdata[23]``, M4
   west, 176.172, ``s_flow_tdata[53]``, M4
   west, 176.268, ``s_flow_tdata[21]``, M4
   west, 176.364, ``s_flow_tdata[16]``, M4
   west, 178.764, ``s_flow_tdata[119]``, M4
   west, 179.340, ``s_flow_tdata[104]``, M4
   west, 180.588, ``s_flow_tdata[67]``, M4
   west, 180.684, ``s_flow_tdata[132]``, M4
   west, 180.876, ``s_flow_tdata[233]``, M4
   west, 182.220, ``s_flow_tdata[10]``, M4
   west, 184.428, ``s_flow_tdata[110]``, M4
   west, 185.484, ``s_flow_tdata[169]``, M4
   west, 188.748, ``s_flow_tdata[197]``, M4
   west, 193.356, ``s_flow_tdata[202]``, M4
   west, 195.084, ``s_flow_tdata[179]``, M4
   west, 197.964, ``s_flow_tdata[178]``, M4
   west, 198.156, ``s_flow_tdata[204]``, M4
   west, 199.788, ``s_flow_tdata[176]``, M4
   west, 202.380, ``s_flow_tdata[118]``, M4
   west, 203.244, ``s_flow_tdata[128]``, M4
   west, 204.012, ``s_flow_tdata[160]``, M4
   west, 205.356, ``s_flow_tdata[2]``, M4
   west, 205.548, ``s_flow_tdata[19]``, M4
   west, 206.316, ``s_flow_tdata[142]``, M4
   west, 207.756, ``s_flow_tdata[117]``, M4
   west, 208.236, ``s_flow_tdata[236]``, M4
   north, 14.028, ``scan_in[0]``, M5
   north, 14.124, ``apb_penable``, M5
   north, 14.220, ``apb_paddr[1]``, M5
   north, 14.316, ``apb_paddr[0]``, M5
   north, 37.068, ``scan_in[1]``, M5
   north, 40.908, ``scan_en``, M5
   north, 43.308, ``scan_in[2]``, M5
   north, 45.420, ``scan_in[3]``, M5
   north, 57.132, ``test_mode``, M5
   north, 57.228, ``scan_out[9]``, M5
   north, 57.324, ``scan_out[8]``, M5
   north, 57.420, ``scan_out[7]``, M5
   north, 57.516, ``scan_out[6]``, M5
   north, 57.612, ``scan_out[5]``, M5
   north, 57.708, ``scan_out[4]``, M5
   north, 57.804, ``scan_out[3]``, M5
   north, 57.900, ``scan_out[31]``, M5
   north, 57.996, ``scan_out[30]``, M5
   north, 58.092, ``scan_out[2]``, M5
   north, 58.188, ``scan_out[29]``, M5
   north, 58.284, ``scan_out[28]``, M5
   north, 58.380, ``scan_out[27]``, M5
   north, 58.476, ``scan_out[26]``, M5
   north, 58.572, ``scan_out[25]``, M5
   north, 58.668, ``scan_out[24]``, M5
   north, 58.764, ``scan_out[23]``, M5
   north, 58.860, ``scan_out[22]``, M5
   north, 58.956, ``scan_out[21]``, M5
   north, 59.052, ``scan_out[20]``, M5
   north, 59.148, ``scan_out[1]``, M5
   north, 59.244, ``scan_out[19]``, M5
   north, 59.340, ``scan_out[18]``, M5
   north, 59.436, ``scan_out[17]``, M5
   north, 59.532, ``scan_out[16]``, M5
   north, 59.916, ``scan_out[15]``, M5
   north, 60.012, ``scan_out[14]``, M5
   north, 60.108, ``scan_out[13]``, M5
   north, 60.204, ``scan_out[12]``, M5
   north, 60.300, ``scan_out[11]``, M5
   north, 60.396, ``scan_out[10]``, M5
   north, 60.492, ``scan_out[0]``, M5
   north, 60.588, ``scan_in[9]``, M5
   north, 60.684, ``scan_in[8]``, M5
   north, 60.780, ``scan_in[7]``, M5
   north, 60.876, ``scan_in[6]``, M5
   north, 60.972, ``scan_in[5]``, M5
   north, 61.068, ``scan_in[4]``, M5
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
   south, 106.284, ``m_out_tuser[4]``, M5
   south, 106.380, ``m_out_tuser[6]``, M5
   south, 106.476, ``m_out_tuser[1]``, M5
   south, 106.572, ``m_out_tuser[2]``, M5
   south, 106.668, ``m_out_tuser[8]``, M5
   south, 106.764, ``m_out_tuser[7]``, M5
   south, 106.860, ``m_out_tuser[5]``, M5
   south, 108.972, ``m_out_tuser[3]``, M5
   south, 121.836, ``m_out_tdata[129]``, M5
   south, 121.932, ``m_out_tdata[139]``, M5
   south, 122.604, ``m_out_tdata[141]``, M5
   south, 123.180, ``m_out_tdata[142]``, M5
   south, 123.372, ``m_out_tdata[132]``, M5
   south, 123.756, ``m_out_tdata[146]``, M5
   south, 124.812, ``m_out_tdata[178]``, M5
   south, 124.908, ``m_out_tdata[171]``, M5
   south, 125.004, ``m_out_tdata[173]``, M5
   south, 125.100, ``m_out_tdata[164]``, M5
   south, 125.196, ``m_out_tdata[150]``, M5
   south, 125.676, ``m_out_tdata[151]``, M5
   south, 125.772, ``m_out_tdata[160]``, M5
   south, 125.868, ``m_out_tdata[162]``, M5
   south, 126.060, ``m_out_tdata[165]``, M5
   south, 126.636, ``m_out_tdata[137]``, M5
   south, 126.732, ``m_out_tdata[140]``, M5
   south, 126.924, ``m_out_tdata[128]``, M5
   south, 127.212, ``m_out_tdata[174]``, M5
   south, 127.308, ``m_out_tdata[133]``, M5
   south, 127.596, ``m_out_tdata[177]``, M5
   south, 127.980, ``m_out_tdata[145]``, M5
   south, 128.172, ``m_out_tdata[172]``, M5
   south, 128.268, ``m_out_tdata[161]``, M5
   south, 128.556, ``m_out_tdata[168]``, M5
   south, 128.940, ``m_out_tdata[175]``, M5
   south, 129.324, ``m_out_tdata[131]``, M5
   south, 129.420, ``m_out_tdata[182]``, M5
   south, 129.516, ``m_out_tdata[183]``, M5
   south, 129.612, ``m_out_tdata[180]``, M5
   south, 129.708, ``m_out_tdata[166]``, M5
   south, 130.092, ``m_out_tdata[134]``, M5
   south, 130.380, ``m_out_tdata[136]``, M5
   south, 130.476, ``m_out_tdata[143]``, M5
   south, 130.572, ``m_out_tdata[130]``, M5
   south, 130.668, ``m_out_tdata[135]``, M5
   south, 130.860, ``m_out_tdata[163]``, M5
   south, 131.244, ``m_out_tdata[206]``, M5
   south, 131.628, ``m_out_tdata[138]``, M5
   south, 131.724, ``m_out_tdata[147]``, M5
   south, 131.916, ``m_out_tdata[179]``, M5
   south, 132.012, ``m_out_tdata[170]``, M5
   south, 132.396, ``m_out_tdata[167]``, M5
   south, 132.780, ``m_out_tdata[169]``, M5
   south, 133.260, ``m_out_tdata[242]``, M5
   south, 133.356, ``m_out_tdata[238]``, M5
   south, 133.452, ``m_out_tdata[245]``, M5
   south, 133.548, ``m_out_tdata[214]``, M5
   south, 133.644, ``m_out_tdata[227]``, M5
   south, 134.124, ``m_out_tdata[195]``, M5
   south, 134.220, ``m_out_tdata[226]``, M5
   south, 134.508, ``m_out_tdata[213]``, M5
   south, 134.604, ``m_out_tdata[148]``, M5
   south, 134.700, ``m_out_tdata[210]``, M5
   south, 135.084, ``m_out_tdata[194]``, M5
   south, 135.468, ``m_out_tdata[247]``, M5
   south, 135.564, ``m_out_tdata[234]``, M5
   south, 135.948, ``m_out_tdata[176]``, M5
   south, 136.332, ``m_out_tdata[246]``, M5
   south, 136.428, ``m_out_tdata[215]``, M5
   south, 136.716, ``m_out_tdata[211]``, M5
   south, 137.004, ``m_out_tdata[202]``, M5
   south, 137.100, ``m_out_tdata[144]``, M5
   south, 137.580, ``m_out_tdata[231]``, M5
   south, 137.676, ``m_out_tdata[243]``, M5
   south, 138.060, ``m_out_tdata[225]``, M5
   south, 138.348, ``m_out_tdata[224]``, M5
   south, 138.444, ``m_out_tdata[193]``, M5
   south, 138.828, ``m_out_tdata[199]``, M5
   south, 139.020, ``m_out_tdata[212]``, M5
   south, 139.404, ``m_out_tdata[192]``, M5
   south, 139.884, ``m_out_tdata[208]``, M5
   south, 139.980, ``m_out_tdata[244]``, M5
   south, 140.172, ``m_out_tdata[204]``, M5
   south, 140.268, ``m_out_tdata[205]``, M5
   south, 140.556, ``m_out_tdata[237]``, M5
   south, 141.036, ``m_out_tdata[196]``, M5
   south, 141.132, ``m_out_tdata[197]``, M5
   south, 141.228, ``m_out_tdata[240]``, M5
   south, 141.804, ``m_out_tdata[228]``, M5
   south, 142.188, ``m_out_tdata[201]``, M5
   south, 142.764, ``m_out_tdata[229]``, M5
   south, 142.956, ``m_out_tdata[235]``, M5
   south, 143.148, ``m_out_tdata[236]``, M5
   south, 143.436, ``m_out_tdata[203]``, M5
   south, 144.300, ``m_out_tdata[207]``, M5
   south, 144.396, ``m_out_tdata[239]``, M5
   south, 144.492, ``m_out_tdata[233]``, M5
   south, 145.260, ``m_out_tdata[241]``, M5
   south, 145.740, ``m_out_tdata[209]``, M5
   south, 146.412, ``m_out_tdata[68]``, M5
   south, 146.508, ``m_out_tdata[71]``, M5
   south, 146.604, ``m_out_tdata[64]``, M5
   south, 147.180, ``m_out_tdata[198]``, M5
   south, 147.756, ``m_out_tdata[69]``, M5
   south, 147.852, ``m_out_tdata[67]``, M5
   south, 148.716, ``m_out_tdata[75]``, M5
   south, 148.812, ``m_out_tdata[66]``, M5
   south, 149.388, ``m_out_tdata[181]``, M5
   south, 149.868, ``m_out_tdata[72]``, M5
   south, 150.252, ``m_out_tdata[80]``, M5
   south, 150.348, ``m_out_tdata[78]``, M5
   south, 150.444, ``m_out_tdata[86]``, M5
   south, 150.732, ``m_out_tdata[149]``, M5
   south, 151.116, ``m_out_tdata[107]``, M5
   south, 151.212, ``m_out_tdata[83]``, M5
   south, 151.308, ``m_out_tdata[101]``, M5
   south, 151.692, ``m_out_tdata[76]``, M5
   south, 152.172, ``m_out_tdata[70]``, M5
   south, 152.268, ``m_out_tdata[100]``, M5
   south, 152.364, ``m_out_tdata[104]``, M5
   south, 152.940, ``m_out_tdata[74]``, M5
   south, 153.036, ``m_out_tdata[232]``, M5
   south, 153.228, ``m_out_tdata[96]``, M5
   south, 153.708, ``m_out_tdata[98]``, M5
   south, 153.996, ``m_out_tdata[115]``, M5
   south, 154.092, ``m_out_tdata[99]``, M5
   south, 154.188, ``m_out_tdata[103]``, M5
   south, 154.476, ``m_out_tdata[106]``, M5
   south, 154.764, ``m_out_tdata[77]``, M5
   south, 154.956, ``m_out_tdata[102]``, M5
   south, 155.244, ``m_out_tdata[97]``, M5
   south, 155.532, ``m_out_tdata[109]``, M5
   south, 155.916, ``m_out_tdata[65]``, M5
   south, 156.108, ``m_out_tdata[105]``, M5
   south, 156.396, ``m_out_tdata[111]``, M5
   south, 156.492, ``m_out_tdata[73]``, M5
   south, 156.684, ``m_out_tdata[200]``, M5
   south, 157.164, ``m_out_tdata[79]``, M5
   south, 157.356, ``m_out_tdata[230]``, M5
   south, 157.548, ``m_out_tdata[62]``, M5
   south, 157.644, ``m_out_tdata[119]``, M5
   south, 158.220, ``m_out_tdata[218]``, M5
   south, 158.316, ``m_out_tdata[81]``, M5
   south, 158.412, ``m_out_tdata[108]``, M5
   south, 158.508, ``m_out_tdata[113]``, M5
   south, 159.372, ``m_out_tdata[41]``, M5
   south, 159.468, ``m_out_tdata[43]``, M5
   south, 159.564, ``m_out_tdata[44]``, M5
   south, 159.660, ``m_out_tdata[38]``, M5
   south, 159.948, ``m_out_tdata[46]``, M5
   south, 160.044, ``m_out_tdata[219]``, M5
   south, 160.140, ``m_out_tdata[45]``, M5
   south, 160.428, ``m_out_tdata[36]``, M5
   south, 160.812, ``m_out_tdata[110]``, M5
   south, 160.908, ``m_out_tdata[112]``, M5
   south, 161.004, ``m_out_tdata[87]``, M5
   south, 161.100, ``m_out_tdata[118]``, M5
   south, 161.868, ``m_out_tdata[0]``, M5
   south, 161.964, ``m_out_tdata[4]``, M5
   south, 162.060, ``m_out_tdata[9]``, M5
   south, 162.156, ``m_out_tdata[11]``, M5
   south, 162.444, ``m_out_tdata[188]``, M5
   south, 162.540, ``m_out_tdata[3]``, M5
   south, 162.828, ``m_out_tdata[14]``, M5
   south, 162.924, ``m_out_tdata[186]``, M5
   south, 163.020, ``m_out_tdata[13]``, M5
   south, 163.308, ``m_out_tdata[32]``, M5
   south, 163.596, ``m_out_tdata[35]``, M5
   south, 163.788, ``m_out_tdata[116]``, M5
   south, 163.884, ``m_out_tdata[1]``, M5
   south, 163.980, ``m_out_tdata[55]``, M5
   south, 164.268, ``m_out_tdata[37]``, M5
   south, 164.652, ``m_out_tdata[33]``, M5
   south, 164.748, ``m_out_tdata[121]``, M5
   south, 164.844, ``m_out_tdata[5]``, M5
   south, 165.324, ``m_out_tdata[23]``, M5
   south, 165.420, ``m_out_tdata[39]``, M5
   south, 165.900, ``m_out_tdata[7]``, M5
   south, 166.092, ``m_out_tdata[42]``, M5
   south, 166.284, ``m_out_tdata[120]``, M5
   south, 166.380, ``m_out_tdata[122]``, M5
   south, 166.572, ``m_out_tdata[85]``, M5
   south, 166.668, ``m_out_tdata[114]``, M5
   south, 166.764, ``m_out_tdata[8]``, M5
   south, 166.860, ``m_out_tdata[12]``, M5
   south, 167.052, ``m_out_tdata[6]``, M5
   south, 167.436, ``m_out_tdata[10]``, M5
   south, 167.532, ``m_out_tdata[117]``, M5
   south, 167.916, ``m_out_tdata[216]``, M5
   south, 168.108, ``m_out_tdata[47]``, M5
   south, 168.300, ``m_out_tdata[49]``, M5
   south, 168.396, ``m_out_tdata[34]``, M5
   south, 168.588, ``m_out_tdata[84]``, M5
   south, 168.684, ``m_out_tdata[217]``, M5
   south, 168.876, ``m_out_tdata[222]``, M5
   south, 168.972, ``m_out_tdata[15]``, M5
   south, 169.836, ``m_out_tdata[2]``, M5
   south, 170.124, ``m_out_tdata[220]``, M5
   south, 170.220, ``m_out_tdata[16]``, M5
   south, 170.604, ``m_out_tdata[48]``, M5
   south, 170.988, ``m_out_tdata[221]``, M5
   south, 171.180, ``m_out_tdata[223]``, M5
   south, 171.372, ``m_out_tdata[20]``, M5
   south, 171.468, ``m_out_tdata[22]``, M5
   south, 171.660, ``m_out_tdata[18]``, M5
   south, 172.236, ``m_out_tdata[40]``, M5
   south, 172.524, ``m_out_tdata[91]``, M5
   south, 172.620, ``m_out_tdata[93]``, M5
   south, 172.716, ``m_out_tdata[82]``, M5
   south, 172.812, ``m_out_tdata[17]``, M5
   south, 172.908, ``m_out_tdata[95]``, M5
   south, 173.292, ``m_out_tdata[50]``, M5
   south, 173.964, ``m_out_tdata[51]``, M5
   south, 174.060, ``m_out_tdata[94]``, M5
   south, 174.156, ``m_out_tdata[90]``, M5
   south, 174.252, ``m_out_tdata[92]``, M5
   south, 174.540, ``m_out_tdata[19]``, M5
   south, 174.636, ``m_out_tdata[52]``, M5
   south, 175.308, ``m_out_tdata[54]``, M5
   south, 175.596, ``m_out_tdata[29]``, M5
   south, 175.788, ``m_out_tdata[26]``, M5
   south, 175.884, ``m_out_tdata[53]``, M5
   south, 175.980, ``m_out_tdata[24]``, M5
   south, 176.172, ``m_out_tdata[21]``, M5
   south, 176.364, ``m_out_tdata[124]``, M5
   south, 176.940, ``m_out_tdata[25]``, M5
   south, 177.036, ``m_out_tdata[27]``, M5
   south, 177.132, ``m_out_tdata[28]``, M5
   south, 177.612, ``m_out_tready``, M5
   south, 177.708, ``m_out_tdata[125]``, M5
   south, 177.804, ``m_out_tdata[126]``, M5
   south, 177.900, ``m_out_tdata[123]``, M5
   south, 177.996, ``m_out_tdata[127]``, M5
   south, 178.764, ``m_out_tvalid``, M5
   south, 179.148, ``m_out_tdata[88]``, M5
   south, 179.244, ``m_out_tdata[60]``, M5
   south, 179.340, ``m_out_tdata[89]``, M5
   south, 179.436, ``m_out_tdata[61]``, M5
   south, 179.532, ``m_out_tdata[63]``, M5
   south, 179.628, ``m_out_tlast``, M5
   south, 179.916, ``m_out_tdata[191]``, M5
   south, 180.876, ``m_out_tdata[184]``, M5
   south, 180.972, ``m_out_tdata[185]``, M5
   south, 181.068, ``m_out_tdata[189]``, M5
   south, 181.164, ``m_out_tdata[190]``, M5
   south, 181.260, ``m_out_tdata[187]``, M5
   south, 183.084, ``m_out_tuser[0]``, M5
   south, 183.180, ``m_out_tdata[156]``, M5
   south, 183.276, ``m_out_tdata[155]``, M5
   south, 183.372, ``m_out_tdata[153]``, M5
   south, 183.468, ``m_out_tdata[152]``, M5
   south, 183.564, ``m_out_tdata[154]``, M5
   south, 183.660, ``m_out_tdata[159]``, M5
   south, 183.756, ``m_out_tdata[158]``, M5
   south, 183.852, ``m_out_tdata[157]``, M5
   south, 183.948, ``m_out_tdata[253]``, M5
   south, 184.044, ``m_out_tdata[252]``, M5
   south, 184.140, ``m_out_tdata[248]``, M5
   south, 184.236, ``m_out_tdata[31]``, M5
   south, 184.332, ``m_out_tdata[255]``, M5
   south, 184.428, ``m_out_tdata[250]``, M5
   south, 184.524, ``m_out_tdata[251]``, M5
   south, 184.620, ``m_out_tdata[249]``, M5
   south, 184.716, ``m_out_tdata[254]``, M5
   south, 184.812, ``m_out_tdata[30]``, M5
   south, 184.908, ``m_out_tdata[58]``, M5
   south, 185.004, ``m_out_tdata[59]``, M5
   south, 185.100, ``m_out_tdata[56]``, M5
   south, 185.196, ``m_out_tdata[57]``, M5

.. pin table end

Ports and budgets
-----------------

The budgets, loads and drivers are those of the two-lane block (Integration, section Ports and
budgets), from the same constraint files. The timing models of release 3.2's layout agree with the
routed block within 0.2 ps on the stream inputs at both corners. On the output stream the models
are up to 7.7 ps on the safe side at the slow corner and 2.9 ps at the fast one. The hold of
``m_out_tready`` is 7.7 ps longer in the model than in the block, and the earliest clock-to-output
of ``m_out_tdata[0]`` 2.7 ps earlier (``model_timing.rst`` of ``make x4-views``).

Clocks
------

The chip must balance its clock to the mean arrival at the block's registers, as at two lanes.

.. list-table:: Mean clock arrival at the block's registers, from the clock pin (ps, late arrival with the 5 % derate, clock report of release-3.2-x4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``, 26,927 sinks
     - 575
     - 402
     - 305
   * - ``pclk``, 92 sinks
     - 618
     - 424
     - 312

Sign-off counts the port budgets and port-register skew from the mean arrival of all ``clk``
sinks without the derate and with its own extraction, and puts it at 532, 374 and 285 ps at the
slow, typical and fast corners (``release-3.2-x4``).

Every SRAM is clocked ahead of the registers that drive it, ``g_work[0]`` by 7.2 ps the least at
the fast corner. The ECO moves the clock pins of port registers, or of gates of port registers,
towards sign-off's mean, and clocks port registers with little input setup later (run record
Release 3.2). Sign-off puts the port registers within 33.9 ps of that mean at the slow corner,
against 37 ps, and reads clock-pin slew up to 45.9 ps at the typical corner, against 60 ps.

Scan
----

The derivative has 32 scan chains, 26,817 flops in all, with ``scan_in[i]`` and ``scan_out[i]`` at
the same pins as at two lanes. Chain 0 holds 839 flops and the others 838. Chains 10, 12 and 15
pass through the ``pclk`` flops, with two lockup latches each. Chains 0, 4, 8 and 29 hold an odd
number of inversions and invert the shifted data, and the other 28 do not. These figures come from
the chain trace of the routed netlist of ``release-3.2-x4`` (``scripts/scan/trace_chains.py`` on
``6_final.v``), and the scan shift simulation (``make x4-scan-sim`` with ``SCAN_NETLIST`` set to
``6_final.v``) passed on all 32 chains of that netlist. In the placed netlist only chain 0
inverts. Chains 4, 8 and 29 change in the ECO, where each moved chain tail below leaves one inverter
behind, for the cause given in the two-lane notes (Integration, section Scan). The other 24 tails
that the ECO moved kept their chain's parity. A tester program must take the parities of the routed
netlist. Test mode, shift mode and the pins' roles are those of the two-lane block.

.. list-table::
   :header-rows: 1
   :widths: 8 34 38 20

   * - Chain
     - Old last flop
     - New last flop
     - Inverter left behind
   * - 4
     - ``u_outlier.pixel_active``
     - ``u_gather.anch_bank[2].data_q[90]``
     - ``_141979_``
   * - 8
     - ``u_outlier.cost_index_1[1]``
     - ``u_gather.anch_bank[0].data_q[5]``
     - ``_131507_``
   * - 29
     - ``g_lane[2].u_lane.s2_wd[3]``
     - ``g_lane[2].u_lane.s2_wd[6]``
     - ``rebuffer25182``

Power grid
----------

The supply pins are the M7 straps, vertical, 0.544 um wide, at a pitch of 10.8 um, 29 for each
net: the VSS straps are centred at x = 2.000 + 10.8 k um and the VDD straps at
x = 2.960 + 10.8 k um (k = 0 to 28). East of the limb's edge (VDD from x = 218.960 um, VSS from
x = 228.800 um) the straps end at y = 173.277 um, below the notch: 9 of VDD and 8 of VSS. The
chip's M8 straps feed them as at two lanes. The static drop inside the block from the M7 straps
is 0.74 % (5.2 mV) on VDD and 0.80 % (5.6 mV) on VSS, against a limit of 3 %, with the SRAMs and
supplies taken as at two lanes (sign-off ``ir`` check of ``release-3.2-x4``).

Power
-----

.. power table begin

Standard-cell power of release 3.2's routed layout (run ``release-3.2-x4``, final DEF MD5
``dc0210e0``), from its parasitics and the gate-level activity of the three bench loads on the
routed netlist (``make x4-power-report LAYOUT_RUN=release-3.2-x4`` with the activity that
``make x4-check-power`` recorded on the same layout), in mW. At the typical corner idle takes
2.2 % and the partial load 41.7 % of the sustained power, against the specification's 15 % and
52 %. At the slow corner, where leakage weighs more, the shares are 5.4 % and 43.6 %, and at the
fast corner 2.0 % and 41.5 %.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Typical
     - Slow
     - Fast
   * - idle
     - 1.15
     - 2.36
     - 1.33
   * - partial, 40 % of the tile rate
     - 21.79
     - 18.90
     - 28.02
   * - sustained
     - 52.30
     - 43.34
     - 67.50

Against the two-lane block (0.95, 14.57 and 34.69 mW at the typical corner) the sustained load
takes 1.51 times the power for 1.74 times the pixel rate. By their model the SRAMs come to 2.4 mW
at idle, 30.1 mW at the partial load and 71.5 mW at the sustained load, the same as at two lanes
to 0.1 mW, because their Liberty charges internal power for each clock edge and every SRAM is
clocked through the whole tile at both lane counts (power record, section SRAM power of the two
builds). These SRAM figures are estimates. Sign-off's power check of ``release-3.2-x4`` gave
180.5 mW in all over the bench run ``workload`` at the typical corner, 129.5 mW of it in the
macros.

.. power table end

Throughput
----------

At four lanes a tile takes 23,056 cycles in the bench run ``workload`` (function record of the
derivative), so the block refines 3,136 pixels every 17.1 us, about 183 Mpx/s at 1.35 GHz,
against the 155 Mpx/s of the scope and the specification's bound of 25,000 cycles a tile.

Release 2.1
-----------

Release 2.1 adds the read-only register CONFIG at 0x014, whose bits 3:0 read 4, the lane count
of the derivative, and raises ID to 0x4F465202 in both builds (interface description, section
Registers). A release 2.0 block reads ID as 0x4F465201 and answers an access to 0x014 with
PSLVERR and read data 0, so software must identify the release by ID and then read the lane
count from CONFIG.

The change is made on the release 2.0 layout, which is ``x4-17``. It adds 11 cells named
``u_config_*`` and routes 26 nets again (frozen check), and it removes, resizes and moves no
released cell. By the change's own timing the clock arrival at a ``clk`` register moved by
0.26 ps at the most.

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
     - reads 0x4, a write changes nothing
   * - hand-off views
     - ``make x4-views``
     - ``make x4-config-views``
   * - worst setup slack, the change's own timing
     - +4.58 ps
     - +4.74 ps
   * - worst hold slack, the change's own timing
     - +7.59 ps
     - +7.46 ps
   * - frozen check (ports, pins, pin order, outline, clock tree, placement)
     -
     - no change; 11 cells added, 26 nets rerouted
   * - LEF pins against release 2.0's
     -
     - equal, 833 pins
   * - whole sign-off run
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, run ``release-2.1-x4``

The power report of the change (``make x4-config-power-report``) gave release 2.0's figures at
each load and corner to 0.01 mW. The timing models of release 2.1 differ from its routed block by
6.5 ps at the most, on the safe side, as release 2.0's did.

Spare cells
-----------

From revision B the block carries clusters of spare cells for metal-only changes, named
``spare_N_ROLE``, where N is the cluster (specification, section Revision B). The hand-off views
include ``merapi_ofr_x4_spares.csv``, written by ``make views`` from the final DEF, which lists every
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

- The hand-off views are written by ``make x4-views`` from release 3.2's routed layout, in the
  clone of the release run ``release-3.2-x4``. Their timing models lie within 7.7 ps of the routed
  block.
- Setup is met by 6.9 ps at the slow corner and hold by 7.6 ps at the fast corner, and the port
  registers lie within 33.9 ps of the mean clock arrival against 37 ps (sign-off of
  ``release-3.2-x4``).
- The outline is 11.8 % larger than the two-lane block's.
- Chains 0, 4, 8 and 29 invert, three of them only after the ECO, so a tester program must read
  the parities of the routed netlist.
