.. Written by scripts/check_spares.py --used-table (make spares) from the spare dump of release 4.1's layout, run r36.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Spare
     - Kind
     - Cluster
     - Pin
     - Net
     - Driver or farthest load
     - Distance (um)
   * - ``spare_c01_aoi22_0``
     - aoi22
     - 1
     - Y
     - ``eco_bit_6_8``
     - ``spare_c01_inv_0/A`` (farthest of 1 load)
     - 1.51
   * - ``spare_c01_aoi22_0``
     - aoi22
     - 1
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 21.49
   * - ``spare_c01_aoi22_0``
     - aoi22
     - 1
     - B1
     - ``_057809_``
     - ``_106282_`` (driver)
     - 29.27
   * - ``spare_c01_aoi22_0``
     - aoi22
     - 1
     - A2
     - ``spare_c01_hi``
     - ``spare_c01_tiehi_0`` (tie high)
     -
   * - ``spare_c01_aoi22_0``
     - aoi22
     - 1
     - B2
     - ``spare_c01_hi``
     - ``spare_c01_tiehi_0`` (tie high)
     -
   * - ``spare_c01_inv_0``
     - inv
     - 1
     - Y
     - ``eco_bit_6``
     - ``u_config.result_q\[6\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 30.48
   * - ``spare_c01_inv_0``
     - inv
     - 1
     - A
     - ``eco_bit_6_8``
     - ``spare_c01_aoi22_0`` (driver)
     - 1.51
   * - ``spare_c01_mux2_0``
     - mux2
     - 1
     - Y
     - ``eco_bit_4``
     - ``u_config.result_q\[4\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 29.81
   * - ``spare_c01_mux2_0``
     - mux2
     - 1
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 21.30
   * - ``spare_c01_mux2_0``
     - mux2
     - 1
     - B1
     - ``_057801_``
     - ``_106274_`` (driver)
     - 30.38
   * - ``spare_c01_mux2_0``
     - mux2
     - 1
     - A2
     - ``spare_c01_lo``
     - ``spare_c01_tielo_0`` (tie low)
     -
   * - ``spare_c01_mux2_0``
     - mux2
     - 1
     - B2
     - ``spare_c01_hi``
     - ``spare_c01_tiehi_0`` (tie high)
     -
   * - ``spare_c02_aoi22_0``
     - aoi22
     - 2
     - Y
     - ``eco_bit_2_2``
     - ``spare_c02_inv_0/A`` (farthest of 1 load)
     - 1.84
   * - ``spare_c02_aoi22_0``
     - aoi22
     - 2
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 0.54
   * - ``spare_c02_aoi22_0``
     - aoi22
     - 2
     - B1
     - ``_062732_``
     - ``_111135_`` (driver)
     - 9.88
   * - ``spare_c02_aoi22_0``
     - aoi22
     - 2
     - A2
     - ``spare_c02_lo``
     - ``spare_c02_tielo_0`` (tie low)
     -
   * - ``spare_c02_aoi22_0``
     - aoi22
     - 2
     - B2
     - ``spare_c02_hi``
     - ``spare_c02_tiehi_0`` (tie high)
     -
   * - ``spare_c02_inv_0``
     - inv
     - 2
     - Y
     - ``eco_bit_2``
     - ``u_config.result_q\[2\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 8.13
   * - ``spare_c02_inv_0``
     - inv
     - 2
     - A
     - ``eco_bit_2_2``
     - ``spare_c02_aoi22_0`` (driver)
     - 1.84
   * - ``spare_c02_inv_1``
     - inv
     - 2
     - Y
     - ``eco_select``
     - ``spare_c04_mux2_0/A1`` (farthest of 8 loads)
     - 43.12
   * - ``spare_c02_inv_1``
     - inv
     - 2
     - A
     - ``eco_select_n``
     - ``spare_c03_nand2_1`` (driver)
     - 20.95
   * - ``spare_c02_mux2_0``
     - mux2
     - 2
     - Y
     - ``eco_bit_0``
     - ``u_config.result_q\[0\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 11.07
   * - ``spare_c02_mux2_0``
     - mux2
     - 2
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 0.35
   * - ``spare_c02_mux2_0``
     - mux2
     - 2
     - B1
     - ``_057776_``
     - ``_106249_`` (driver)
     - 11.42
   * - ``spare_c02_mux2_0``
     - mux2
     - 2
     - A2
     - ``spare_c02_hi``
     - ``spare_c02_tiehi_0`` (tie high)
     -
   * - ``spare_c02_mux2_0``
     - mux2
     - 2
     - B2
     - ``spare_c02_hi``
     - ``spare_c02_tiehi_0`` (tie high)
     -
   * - ``spare_c02_nand2_0``
     - nand2
     - 2
     - Y
     - ``eco_decode_lower``
     - ``spare_c03_nor2_0/B`` (farthest of 1 load)
     - 19.01
   * - ``spare_c02_nand2_0``
     - nand2
     - 2
     - A
     - ``eco_decode_32``
     - ``spare_c02_oai22_0`` (driver)
     - 2.21
   * - ``spare_c02_nand2_0``
     - nand2
     - 2
     - B
     - ``eco_decode_10``
     - ``spare_c03_nor2_1`` (driver)
     - 19.06
   * - ``spare_c02_nand2_1``
     - nand2
     - 2
     - Y
     - ``eco_decode_upper``
     - ``spare_c03_nor2_0/A`` (farthest of 1 load)
     - 16.79
   * - ``spare_c02_nand2_1``
     - nand2
     - 2
     - A
     - ``eco_decode_76``
     - ``spare_c02_nor2_0`` (driver)
     - 2.54
   * - ``spare_c02_nand2_1``
     - nand2
     - 2
     - B
     - ``eco_decode_54``
     - ``spare_c02_nor2_1`` (driver)
     - 1.46
   * - ``spare_c02_nor2_0``
     - nor2
     - 2
     - Y
     - ``eco_decode_76``
     - ``spare_c02_nand2_1/A`` (farthest of 1 load)
     - 2.54
   * - ``spare_c02_nor2_0``
     - nor2
     - 2
     - A
     - ``_004960_``
     - ``u_config.addr_q\[7\]$_DFFE_PP_`` (driver)
     - 4.78
   * - ``spare_c02_nor2_0``
     - nor2
     - 2
     - B
     - ``_004959_``
     - ``u_config.addr_q\[6\]$_DFFE_PP_`` (driver)
     - 1.92
   * - ``spare_c02_nor2_1``
     - nor2
     - 2
     - Y
     - ``eco_decode_54``
     - ``spare_c02_nand2_1/B`` (farthest of 1 load)
     - 1.46
   * - ``spare_c02_nor2_1``
     - nor2
     - 2
     - A
     - ``_004958_``
     - ``u_config.addr_q\[5\]$_DFFE_PP_`` (driver)
     - 6.07
   * - ``spare_c02_nor2_1``
     - nor2
     - 2
     - B
     - ``_004957_``
     - ``u_config.addr_q\[4\]$_DFFE_PP_`` (driver)
     - 4.35
   * - ``spare_c02_oai22_0``
     - oai22
     - 2
     - Y
     - ``eco_decode_32``
     - ``spare_c02_nand2_0/A`` (farthest of 1 load)
     - 2.21
   * - ``spare_c02_oai22_0``
     - oai22
     - 2
     - A1
     - ``_004956_``
     - ``u_config.addr_q\[3\]$_DFFE_PP_`` (driver)
     - 4.56
   * - ``spare_c02_oai22_0``
     - oai22
     - 2
     - A2
     - ``_004955_``
     - ``u_config.addr_q\[2\]$_DFFE_PP_`` (driver)
     - 7.05
   * - ``spare_c02_oai22_0``
     - oai22
     - 2
     - B1
     - ``spare_c02_hi``
     - ``spare_c02_tiehi_0`` (tie high)
     -
   * - ``spare_c02_oai22_0``
     - oai22
     - 2
     - B2
     - ``spare_c02_hi``
     - ``spare_c02_tiehi_0`` (tie high)
     -
   * - ``spare_c03_aoi22_0``
     - aoi22
     - 3
     - Y
     - ``eco_bit_3_4``
     - ``spare_c03_inv_0/A`` (farthest of 1 load)
     - 0.81
   * - ``spare_c03_aoi22_0``
     - aoi22
     - 3
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 19.55
   * - ``spare_c03_aoi22_0``
     - aoi22
     - 3
     - B1
     - ``_057797_``
     - ``_106270_`` (driver)
     - 10.69
   * - ``spare_c03_aoi22_0``
     - aoi22
     - 3
     - A2
     - ``spare_c03_lo``
     - ``spare_c03_tielo_0`` (tie low)
     -
   * - ``spare_c03_aoi22_0``
     - aoi22
     - 3
     - B2
     - ``spare_c03_hi``
     - ``spare_c03_tiehi_0`` (tie high)
     -
   * - ``spare_c03_inv_0``
     - inv
     - 3
     - Y
     - ``eco_bit_3``
     - ``u_config.result_q\[3\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 11.04
   * - ``spare_c03_inv_0``
     - inv
     - 3
     - A
     - ``eco_bit_3_4``
     - ``spare_c03_aoi22_0`` (driver)
     - 0.81
   * - ``spare_c03_inv_1``
     - inv
     - 3
     - Y
     - ``eco_write``
     - ``spare_c03_oai22_0/A2`` (farthest of 1 load)
     - 1.08
   * - ``spare_c03_inv_1``
     - inv
     - 3
     - A
     - ``_017561_``
     - ``u_config.write_q$_DFFE_PP_`` (driver)
     - 21.63
   * - ``spare_c03_mux2_0``
     - mux2
     - 3
     - Y
     - ``eco_bit_1``
     - ``u_config.result_q\[1\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 15.39
   * - ``spare_c03_mux2_0``
     - mux2
     - 3
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 19.04
   * - ``spare_c03_mux2_0``
     - mux2
     - 3
     - B1
     - ``_062739_``
     - ``_111142_`` (driver)
     - 14.34
   * - ``spare_c03_mux2_0``
     - mux2
     - 3
     - A2
     - ``spare_c03_lo``
     - ``spare_c03_tielo_0`` (tie low)
     -
   * - ``spare_c03_mux2_0``
     - mux2
     - 3
     - B2
     - ``spare_c03_hi``
     - ``spare_c03_tiehi_0`` (tie high)
     -
   * - ``spare_c03_nand2_1``
     - nand2
     - 3
     - Y
     - ``eco_select_n``
     - ``spare_c02_inv_1/A`` (farthest of 1 load)
     - 20.95
   * - ``spare_c03_nand2_1``
     - nand2
     - 3
     - A
     - ``eco_decode``
     - ``spare_c03_nor2_0`` (driver)
     - 1.84
   * - ``spare_c03_nand2_1``
     - nand2
     - 3
     - B
     - ``eco_load``
     - ``spare_c03_oai22_0`` (driver)
     - 0.70
   * - ``spare_c03_nor2_0``
     - nor2
     - 3
     - Y
     - ``eco_decode``
     - ``spare_c03_nand2_1/A`` (farthest of 1 load)
     - 1.84
   * - ``spare_c03_nor2_0``
     - nor2
     - 3
     - A
     - ``eco_decode_upper``
     - ``spare_c02_nand2_1`` (driver)
     - 16.79
   * - ``spare_c03_nor2_0``
     - nor2
     - 3
     - B
     - ``eco_decode_lower``
     - ``spare_c02_nand2_0`` (driver)
     - 19.01
   * - ``spare_c03_nor2_1``
     - nor2
     - 3
     - Y
     - ``eco_decode_10``
     - ``spare_c02_nand2_0/B`` (farthest of 1 load)
     - 19.06
   * - ``spare_c03_nor2_1``
     - nor2
     - 3
     - A
     - ``_004954_``
     - ``u_config.addr_q\[1\]$_DFFE_PP_`` (driver)
     - 20.60
   * - ``spare_c03_nor2_1``
     - nor2
     - 3
     - B
     - ``_004953_``
     - ``u_config.addr_q\[0\]$_DFFE_PP_`` (driver)
     - 20.44
   * - ``spare_c03_oai22_0``
     - oai22
     - 3
     - Y
     - ``eco_load``
     - ``spare_c03_nand2_1/B`` (farthest of 1 load)
     - 0.70
   * - ``spare_c03_oai22_0``
     - oai22
     - 3
     - A1
     - ``_017539_``
     - ``u_config.execute_q$_DFFE_PP_`` (driver)
     - 23.68
   * - ``spare_c03_oai22_0``
     - oai22
     - 3
     - A2
     - ``eco_write``
     - ``spare_c03_inv_1`` (driver)
     - 1.08
   * - ``spare_c03_oai22_0``
     - oai22
     - 3
     - B1
     - ``spare_c03_hi``
     - ``spare_c03_tiehi_0`` (tie high)
     -
   * - ``spare_c03_oai22_0``
     - oai22
     - 3
     - B2
     - ``spare_c03_hi``
     - ``spare_c03_tiehi_0`` (tie high)
     -
   * - ``spare_c04_aoi22_0``
     - aoi22
     - 4
     - Y
     - ``eco_bit_7_10``
     - ``spare_c04_inv_0/A`` (farthest of 1 load)
     - 2.59
   * - ``spare_c04_aoi22_0``
     - aoi22
     - 4
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 40.34
   * - ``spare_c04_aoi22_0``
     - aoi22
     - 4
     - B1
     - ``_057813_``
     - ``_106286_`` (driver)
     - 31.16
   * - ``spare_c04_aoi22_0``
     - aoi22
     - 4
     - A2
     - ``spare_c04_lo``
     - ``spare_c04_tielo_0`` (tie low)
     -
   * - ``spare_c04_aoi22_0``
     - aoi22
     - 4
     - B2
     - ``spare_c04_hi``
     - ``spare_c04_tiehi_0`` (tie high)
     -
   * - ``spare_c04_inv_0``
     - inv
     - 4
     - Y
     - ``eco_bit_7``
     - ``u_config.result_q\[7\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 31.86
   * - ``spare_c04_inv_0``
     - inv
     - 4
     - A
     - ``eco_bit_7_10``
     - ``spare_c04_aoi22_0`` (driver)
     - 2.59
   * - ``spare_c04_mux2_0``
     - mux2
     - 4
     - Y
     - ``eco_bit_5``
     - ``u_config.result_q\[5\]$_DFFE_PP_/D`` (farthest of 1 load)
     - 33.67
   * - ``spare_c04_mux2_0``
     - mux2
     - 4
     - A1
     - ``eco_select``
     - ``spare_c02_inv_1`` (driver)
     - 43.12
   * - ``spare_c04_mux2_0``
     - mux2
     - 4
     - B1
     - ``_057805_``
     - ``_106278_`` (driver)
     - 33.02
   * - ``spare_c04_mux2_0``
     - mux2
     - 4
     - A2
     - ``spare_c04_lo``
     - ``spare_c04_tielo_0`` (tie low)
     -
   * - ``spare_c04_mux2_0``
     - mux2
     - 4
     - B2
     - ``spare_c04_hi``
     - ``spare_c04_tiehi_0`` (tie high)
     -
