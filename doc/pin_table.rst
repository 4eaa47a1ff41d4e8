.. Written by scripts/pin_table.py from views/dmu.lef, not by hand.

The die is 339.120 x 88.020 um (29,849.3 um2), where release 3.0 has 376.056 x 97.200 um.
Positions are pin centres in um from the die's lower left corner, x on the north and south
edges and y on the west and east edges. A group is a single pin or a run of one bus at one pitch,
and groups are listed in order along the edge.
The shift is the move of the group's first and last pin against release 3.0.

.. table:: North edge, 215 pins

   =========================  ====  =====  =======  =======  =====  =======
   Group                      Pins  Layer  First    Last     Pitch  Shift
   =========================  ====  =====  =======  =======  =====  =======
   ``lp_req_valid``           1     M5     144.348  144.348         -17.856
   ``lp_req_ready``           1     M5     144.540  144.540         -17.856
   ``lp_req_data[127:0]``     128   M5     144.732  169.116  0.192  -17.856
   ``clk_core``               1     M5     170.076  170.076         -17.952
   ``clk_half_out``           1     M5     171.036  171.036         -18.048
   ``lp_rsp_valid``           1     M5     171.228  171.228         -18.048
   ``lp_rsp_ready``           1     M5     171.420  171.420         -18.048
   ``lp_rsp_status[1:0]``     2     M5     171.612  171.804  0.192  -18.048
   ``lp_rsp_requester[5:0]``  6     M5     171.996  172.956  0.192  -18.048
   ``lp_rsp_data[63:0]``      64    M5     173.148  185.244  0.192  -18.048
   ``lp_adv_valid``           1     M5     185.436  185.436         -18.048
   ``lp_adv_cycle[7:0]``      8     M5     185.628  186.972  0.192  -18.048
   =========================  ====  =====  =======  =======  =====  =======

.. table:: South edge, 267 pins

   ==================  ====  =====  =======  =======  =====  =======
   Group               Pins  Layer  First    Last     Pitch  Shift
   ==================  ====  =====  =======  =======  =====  =======
   ``tx0_valid``       1     M5     83.724   83.724          -10.704
   ``tx0_sof``         1     M5     83.916   83.916          -10.704
   ``tx0_data[63:0]``  64    M5     84.108   96.204   0.192  -10.704
   ``clk_rx0``         1     M5     97.212   97.212          -10.848
   ``rx0_valid``       1     M5     97.404   97.404          -10.848
   ``rx0_sof``         1     M5     97.596   97.596          -10.848
   ``rx0_data[63:0]``  64    M5     97.788   109.884  0.192  -10.848
   ``scan_clk``        1     M5     169.548  169.548         -18.480
   ``clk_rx1``         1     M5     229.212  229.212         -26.112
   ``rx1_valid``       1     M5     229.404  229.404         -26.112
   ``rx1_sof``         1     M5     229.596  229.596         -26.112
   ``rx1_data[63:0]``  64    M5     229.788  241.884  0.192  -26.112
   ``tx1_valid``       1     M5     242.892  242.892         -26.256
   ``tx1_sof``         1     M5     243.084  243.084         -26.256
   ``tx1_data[63:0]``  64    M5     243.276  255.372  0.192  -26.256
   ==================  ====  =====  =======  =======  =====  =======

.. table:: West edge, 24 pins

   =====================  ====  =====  ======  ======  =====  ======
   Group                  Pins  Layer  First   Last    Pitch  Shift
   =====================  ====  =====  ======  ======  =====  ======
   ``scan_in[7:3]``       5     M4     0.636   1.404   0.192  -0.096
   ``rst_rx1_n``          1     M4     10.908  10.908         -1.152
   ``rst_rx0_n``          1     M4     11.676  11.676         -1.152
   ``scan_mode``          1     M4     26.028  26.028         -2.736
   ``clk_ring``           1     M4     41.436  41.436         -4.416
   ``rst_core_n``         1     M4     41.628  41.628         -4.416
   ``rst_ring_n``         1     M4     41.820  41.820         -4.416
   ``ring_in_valid``      1     M4     42.588  42.588         -4.416
   ``ring_in_data[1:0]``  2     M4     44.316  44.508  0.192  -4.608
   ``ring_in_data[3]``    1     M4     44.700  44.700         -4.608
   ``ring_in_data[7]``    1     M4     44.892  44.892         -4.608
   ``ring_in_data[4:5]``  2     M4     45.084  45.276  0.192  -4.608
   ``ring_in_data[2]``    1     M4     45.468  45.468         -4.608
   ``ring_in_data[6]``    1     M4     45.660  45.660         -4.608
   ``scan_en``            1     M4     70.380  70.380         -7.344
   ``scan_in[2:1]``       2     M4     86.268  87.036  0.768  -9.120
   ``scan_in[0]``         1     M4     87.228  87.228         -9.120
   =====================  ====  =====  ======  ======  =====  ======

.. table:: East edge, 17 pins

   ======================  ====  =====  ======  ======  =====  ======
   Group                   Pins  Layer  First   Last    Pitch  Shift
   ======================  ====  =====  ======  ======  =====  ======
   ``ring_out_data[7]``    1     M4     41.724  41.724         -4.512
   ``ring_out_data[5]``    1     M4     41.916  41.916         -4.512
   ``ring_out_data[0]``    1     M4     42.108  42.108         -4.512
   ``ring_out_valid``      1     M4     42.300  42.300         -4.512
   ``ring_out_data[1:4]``  4     M4     42.492  43.068  0.192  -4.512
   ``ring_out_data[6]``    1     M4     43.260  43.260         -4.512
   ``scan_out[7]``         1     M4     83.148  83.148         -8.784
   ``scan_out[0]``         1     M4     83.340  83.340         -8.784
   ``scan_out[2]``         1     M4     83.532  83.532         -8.784
   ``scan_out[5:4]``       2     M4     83.724  83.916  0.192  -8.784
   ``scan_out[1]``         1     M4     84.108  84.108         -8.784
   ``scan_out[6]``         1     M4     84.300  84.300         -8.784
   ``scan_out[3]``         1     M4     85.884  85.884         -8.928
   ======================  ====  =====  ======  ======  =====  ======

The supply pins are ``VDD`` on M9 in 21 shapes and ``VSS`` on M9 in 21 shapes.
