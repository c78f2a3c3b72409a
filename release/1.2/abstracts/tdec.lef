# tdec abstract, written by flow/views.tcl from final.odb sha256 a92395468df0e7d8c518f0e29f9e445897a88d0021ab412cdb2c8150d02421a6
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdec
  FOREIGN tdec 0 0 ;
  CLASS BLOCK ;
  SIZE 2658.24 BY 2063.88 ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  467.42 0 467.62 0.72 ;
    END
  END bist_done
  PIN bist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  477.02 0 477.22 0.72 ;
    END
  END bist_fail
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  474.62 0 474.82 0.72 ;
    END
  END bist_start
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1158.68 0.72 1158.88 ;
    END
  END clk
  PIN hd_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 994.88 2658.24 995.08 ;
    END
  END hd_tdata[0]
  PIN hd_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1053.68 2658.24 1053.88 ;
    END
  END hd_tdata[10]
  PIN hd_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1051.58 2658.24 1051.78 ;
    END
  END hd_tdata[11]
  PIN hd_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1028.48 2658.24 1028.68 ;
    END
  END hd_tdata[12]
  PIN hd_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1026.38 2658.24 1026.58 ;
    END
  END hd_tdata[13]
  PIN hd_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1034.78 2658.24 1034.98 ;
    END
  END hd_tdata[14]
  PIN hd_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1062.08 2658.24 1062.28 ;
    END
  END hd_tdata[15]
  PIN hd_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1066.28 2658.24 1066.48 ;
    END
  END hd_tdata[16]
  PIN hd_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1020.08 2658.24 1020.28 ;
    END
  END hd_tdata[17]
  PIN hd_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1036.88 2658.24 1037.08 ;
    END
  END hd_tdata[18]
  PIN hd_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1017.98 2658.24 1018.18 ;
    END
  END hd_tdata[19]
  PIN hd_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1045.28 2658.24 1045.48 ;
    END
  END hd_tdata[1]
  PIN hd_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1055.78 2658.24 1055.98 ;
    END
  END hd_tdata[20]
  PIN hd_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1038.98 2658.24 1039.18 ;
    END
  END hd_tdata[21]
  PIN hd_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1011.68 2658.24 1011.88 ;
    END
  END hd_tdata[22]
  PIN hd_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1009.58 2658.24 1009.78 ;
    END
  END hd_tdata[23]
  PIN hd_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1057.88 2658.24 1058.08 ;
    END
  END hd_tdata[24]
  PIN hd_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1041.08 2658.24 1041.28 ;
    END
  END hd_tdata[25]
  PIN hd_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1005.38 2658.24 1005.58 ;
    END
  END hd_tdata[26]
  PIN hd_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1064.18 2658.24 1064.38 ;
    END
  END hd_tdata[27]
  PIN hd_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1003.28 2658.24 1003.48 ;
    END
  END hd_tdata[28]
  PIN hd_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1043.18 2658.24 1043.38 ;
    END
  END hd_tdata[29]
  PIN hd_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1032.68 2658.24 1032.88 ;
    END
  END hd_tdata[2]
  PIN hd_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1007.48 2658.24 1007.68 ;
    END
  END hd_tdata[30]
  PIN hd_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1030.58 2658.24 1030.78 ;
    END
  END hd_tdata[31]
  PIN hd_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1068.38 2658.24 1068.58 ;
    END
  END hd_tdata[3]
  PIN hd_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1013.78 2658.24 1013.98 ;
    END
  END hd_tdata[4]
  PIN hd_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1022.18 2658.24 1022.38 ;
    END
  END hd_tdata[5]
  PIN hd_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1024.28 2658.24 1024.48 ;
    END
  END hd_tdata[6]
  PIN hd_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1047.38 2658.24 1047.58 ;
    END
  END hd_tdata[7]
  PIN hd_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 999.08 2658.24 999.28 ;
    END
  END hd_tdata[8]
  PIN hd_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1059.98 2658.24 1060.18 ;
    END
  END hd_tdata[9]
  PIN hd_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1001.18 2658.24 1001.38 ;
    END
  END hd_tlast
  PIN hd_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1049.48 2658.24 1049.68 ;
    END
  END hd_tready
  PIN hd_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 1015.88 2658.24 1016.08 ;
    END
  END hd_tuser
  PIN hd_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2657.52 996.98 2658.24 997.18 ;
    END
  END hd_tvalid
  PIN llr_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 933.98 0.72 934.18 ;
    END
  END llr_clk
  PIN llr_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1034.78 0.72 1034.98 ;
    END
  END llr_rst_n
  PIN llr_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 967.58 0.72 967.78 ;
    END
  END llr_tdata[0]
  PIN llr_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1036.88 0.72 1037.08 ;
    END
  END llr_tdata[10]
  PIN llr_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1038.98 0.72 1039.18 ;
    END
  END llr_tdata[11]
  PIN llr_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1041.08 0.72 1041.28 ;
    END
  END llr_tdata[12]
  PIN llr_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1028.48 0.72 1028.68 ;
    END
  END llr_tdata[13]
  PIN llr_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 917.18 0.72 917.38 ;
    END
  END llr_tdata[14]
  PIN llr_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1009.58 0.72 1009.78 ;
    END
  END llr_tdata[15]
  PIN llr_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.38 0.72 1047.58 ;
    END
  END llr_tdata[16]
  PIN llr_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1026.38 0.72 1026.58 ;
    END
  END llr_tdata[17]
  PIN llr_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.48 0.72 1049.68 ;
    END
  END llr_tdata[18]
  PIN llr_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 931.88 0.72 932.08 ;
    END
  END llr_tdata[19]
  PIN llr_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1053.68 0.72 1053.88 ;
    END
  END llr_tdata[1]
  PIN llr_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1024.28 0.72 1024.48 ;
    END
  END llr_tdata[20]
  PIN llr_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1043.18 0.72 1043.38 ;
    END
  END llr_tdata[21]
  PIN llr_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 999.08 0.72 999.28 ;
    END
  END llr_tdata[22]
  PIN llr_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 961.28 0.72 961.48 ;
    END
  END llr_tdata[23]
  PIN llr_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 952.88 0.72 953.08 ;
    END
  END llr_tdata[24]
  PIN llr_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1062.08 0.72 1062.28 ;
    END
  END llr_tdata[25]
  PIN llr_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1051.58 0.72 1051.78 ;
    END
  END llr_tdata[26]
  PIN llr_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1066.28 0.72 1066.48 ;
    END
  END llr_tdata[27]
  PIN llr_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 959.18 0.72 959.38 ;
    END
  END llr_tdata[28]
  PIN llr_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 929.78 0.72 929.98 ;
    END
  END llr_tdata[29]
  PIN llr_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.48 0.72 1070.68 ;
    END
  END llr_tdata[2]
  PIN llr_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1072.58 0.72 1072.78 ;
    END
  END llr_tdata[30]
  PIN llr_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 910.88 0.72 911.08 ;
    END
  END llr_tdata[31]
  PIN llr_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 957.08 0.72 957.28 ;
    END
  END llr_tdata[32]
  PIN llr_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1076.78 0.72 1076.98 ;
    END
  END llr_tdata[33]
  PIN llr_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1078.88 0.72 1079.08 ;
    END
  END llr_tdata[34]
  PIN llr_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1015.88 0.72 1016.08 ;
    END
  END llr_tdata[35]
  PIN llr_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1080.98 0.72 1081.18 ;
    END
  END llr_tdata[36]
  PIN llr_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 954.98 0.72 955.18 ;
    END
  END llr_tdata[37]
  PIN llr_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 927.68 0.72 927.88 ;
    END
  END llr_tdata[38]
  PIN llr_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1013.78 0.72 1013.98 ;
    END
  END llr_tdata[39]
  PIN llr_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1087.28 0.72 1087.48 ;
    END
  END llr_tdata[3]
  PIN llr_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1089.38 0.72 1089.58 ;
    END
  END llr_tdata[40]
  PIN llr_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 915.08 0.72 915.28 ;
    END
  END llr_tdata[41]
  PIN llr_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1011.68 0.72 1011.88 ;
    END
  END llr_tdata[42]
  PIN llr_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1093.58 0.72 1093.78 ;
    END
  END llr_tdata[43]
  PIN llr_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1095.68 0.72 1095.88 ;
    END
  END llr_tdata[44]
  PIN llr_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1097.78 0.72 1097.98 ;
    END
  END llr_tdata[45]
  PIN llr_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 950.78 0.72 950.98 ;
    END
  END llr_tdata[46]
  PIN llr_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1085.18 0.72 1085.38 ;
    END
  END llr_tdata[47]
  PIN llr_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1101.98 0.72 1102.18 ;
    END
  END llr_tdata[4]
  PIN llr_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1068.38 0.72 1068.58 ;
    END
  END llr_tdata[5]
  PIN llr_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1007.48 0.72 1007.68 ;
    END
  END llr_tdata[6]
  PIN llr_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 906.68 0.72 906.88 ;
    END
  END llr_tdata[7]
  PIN llr_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 948.68 0.72 948.88 ;
    END
  END llr_tdata[8]
  PIN llr_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 925.58 0.72 925.78 ;
    END
  END llr_tdata[9]
  PIN llr_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1005.38 0.72 1005.58 ;
    END
  END llr_tlast
  PIN llr_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1112.48 0.72 1112.68 ;
    END
  END llr_tready
  PIN llr_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1114.58 0.72 1114.78 ;
    END
  END llr_tvalid
  PIN op_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1116.68 0.72 1116.88 ;
    END
  END op_data[0]
  PIN op_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1003.28 0.72 1003.48 ;
    END
  END op_data[10]
  PIN op_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1118.78 0.72 1118.98 ;
    END
  END op_data[11]
  PIN op_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1120.88 0.72 1121.08 ;
    END
  END op_data[12]
  PIN op_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 946.58 0.72 946.78 ;
    END
  END op_data[13]
  PIN op_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1001.18 0.72 1001.38 ;
    END
  END op_data[14]
  PIN op_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1032.68 0.72 1032.88 ;
    END
  END op_data[15]
  PIN op_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1125.08 0.72 1125.28 ;
    END
  END op_data[16]
  PIN op_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1108.28 0.72 1108.48 ;
    END
  END op_data[17]
  PIN op_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 923.48 0.72 923.68 ;
    END
  END op_data[18]
  PIN op_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1091.48 0.72 1091.68 ;
    END
  END op_data[19]
  PIN op_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1127.18 0.72 1127.38 ;
    END
  END op_data[1]
  PIN op_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1083.08 0.72 1083.28 ;
    END
  END op_data[20]
  PIN op_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 996.98 0.72 997.18 ;
    END
  END op_data[21]
  PIN op_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1129.28 0.72 1129.48 ;
    END
  END op_data[22]
  PIN op_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 944.48 0.72 944.68 ;
    END
  END op_data[23]
  PIN op_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1131.38 0.72 1131.58 ;
    END
  END op_data[24]
  PIN op_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 994.88 0.72 995.08 ;
    END
  END op_data[25]
  PIN op_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.48 0.72 1133.68 ;
    END
  END op_data[26]
  PIN op_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1059.98 0.72 1060.18 ;
    END
  END op_data[27]
  PIN op_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1017.98 0.72 1018.18 ;
    END
  END op_data[28]
  PIN op_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 992.78 0.72 992.98 ;
    END
  END op_data[29]
  PIN op_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 921.38 0.72 921.58 ;
    END
  END op_data[2]
  PIN op_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1122.98 0.72 1123.18 ;
    END
  END op_data[30]
  PIN op_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 942.38 0.72 942.58 ;
    END
  END op_data[31]
  PIN op_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 990.68 0.72 990.88 ;
    END
  END op_data[32]
  PIN op_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1137.68 0.72 1137.88 ;
    END
  END op_data[33]
  PIN op_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1139.78 0.72 1139.98 ;
    END
  END op_data[34]
  PIN op_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1141.88 0.72 1142.08 ;
    END
  END op_data[35]
  PIN op_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 988.58 0.72 988.78 ;
    END
  END op_data[36]
  PIN op_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1030.58 0.72 1030.78 ;
    END
  END op_data[37]
  PIN op_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1143.98 0.72 1144.18 ;
    END
  END op_data[38]
  PIN op_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 912.98 0.72 913.18 ;
    END
  END op_data[39]
  PIN op_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 986.48 0.72 986.68 ;
    END
  END op_data[3]
  PIN op_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1022.18 0.72 1022.38 ;
    END
  END op_data[40]
  PIN op_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 940.28 0.72 940.48 ;
    END
  END op_data[41]
  PIN op_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1148.18 0.72 1148.38 ;
    END
  END op_data[42]
  PIN op_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 984.38 0.72 984.58 ;
    END
  END op_data[43]
  PIN op_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1104.08 0.72 1104.28 ;
    END
  END op_data[44]
  PIN op_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1057.88 0.72 1058.08 ;
    END
  END op_data[45]
  PIN op_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1135.58 0.72 1135.78 ;
    END
  END op_data[46]
  PIN op_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 982.28 0.72 982.48 ;
    END
  END op_data[47]
  PIN op_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 978.08 0.72 978.28 ;
    END
  END op_data[48]
  PIN op_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 938.18 0.72 938.38 ;
    END
  END op_data[49]
  PIN op_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 908.78 0.72 908.98 ;
    END
  END op_data[4]
  PIN op_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 980.18 0.72 980.38 ;
    END
  END op_data[50]
  PIN op_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1106.18 0.72 1106.38 ;
    END
  END op_data[51]
  PIN op_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1146.08 0.72 1146.28 ;
    END
  END op_data[52]
  PIN op_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1150.28 0.72 1150.48 ;
    END
  END op_data[53]
  PIN op_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 965.48 0.72 965.68 ;
    END
  END op_data[54]
  PIN op_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1110.38 0.72 1110.58 ;
    END
  END op_data[55]
  PIN op_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1045.28 0.72 1045.48 ;
    END
  END op_data[56]
  PIN op_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.08 0.72 1020.28 ;
    END
  END op_data[57]
  PIN op_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 975.98 0.72 976.18 ;
    END
  END op_data[58]
  PIN op_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 919.28 0.72 919.48 ;
    END
  END op_data[59]
  PIN op_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 936.08 0.72 936.28 ;
    END
  END op_data[5]
  PIN op_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1074.68 0.72 1074.88 ;
    END
  END op_data[60]
  PIN op_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 973.88 0.72 974.08 ;
    END
  END op_data[61]
  PIN op_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1064.18 0.72 1064.38 ;
    END
  END op_data[62]
  PIN op_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1099.88 0.72 1100.08 ;
    END
  END op_data[63]
  PIN op_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1154.48 0.72 1154.68 ;
    END
  END op_data[6]
  PIN op_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 971.78 0.72 971.98 ;
    END
  END op_data[7]
  PIN op_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1055.78 0.72 1055.98 ;
    END
  END op_data[8]
  PIN op_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 963.38 0.72 963.58 ;
    END
  END op_data[9]
  PIN op_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1152.38 0.72 1152.58 ;
    END
  END op_ready
  PIN op_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 969.68 0.72 969.88 ;
    END
  END op_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1156.58 0.72 1156.78 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  472.22 0 472.42 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  45.02 0 45.22 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  47.42 0 47.62 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.82 0 50.02 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  52.22 0 52.42 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  54.62 0 54.82 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  57.02 0 57.22 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  59.42 0 59.62 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 0 62.02 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  42.62 0 42.82 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.22 0 40.42 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  35.42 0 35.62 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  25.82 0 26.02 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.62 0 30.82 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  37.82 0 38.02 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  33.02 0 33.22 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  28.22 0 28.42 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.82 0 470.02 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2211.2 2053.88 2221.2 2063.88 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1768.16 0 1778.16 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1325.12 2053.88 1335.12 2063.88 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  882.08 0 892.08 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  439.04 2053.88 449.04 2063.88 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2199.2 0 2209.2 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1756.16 2053.88 1766.16 2063.88 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1313.12 0 1323.12 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  870.08 2053.88 880.08 2063.88 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  427.04 0 437.04 10 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2658.24 2063.88 ;
    LAYER Metal2 ;
     RECT  0 0 2658.24 2063.88 ;
    LAYER Metal3 ;
     RECT  0 0 2658.24 2063.88 ;
    LAYER Metal4 ;
     RECT  0 0 2658.24 2063.88 ;
    LAYER Metal5 ;
     RECT  0 0 2658.24 2063.88 ;
    LAYER TopMetal1 ;
     RECT  552.2 30.46 555.4 2038.05 ;
     RECT  626.04 30.46 629.24 2038.05 ;
     RECT  699.88 30.46 703.08 2038.05 ;
     RECT  773.72 30.46 776.92 2038.05 ;
     RECT  847.56 30.46 850.76 2038.05 ;
     RECT  921.4 30.46 924.6 2038.05 ;
     RECT  995.24 30.46 998.44 2038.05 ;
     RECT  1069.08 30.46 1072.28 2038.05 ;
     RECT  1142.92 30.46 1146.12 2038.05 ;
     RECT  1290.6 30.46 1293.8 2038.05 ;
     RECT  1364.44 30.46 1367.64 2038.05 ;
     RECT  1438.28 30.46 1441.48 2038.05 ;
     RECT  1512.12 30.46 1515.32 2038.05 ;
     RECT  1585.96 30.46 1589.16 2038.05 ;
     RECT  1659.8 30.46 1663.0 2038.05 ;
     RECT  1733.64 30.46 1736.84 2038.05 ;
     RECT  1807.48 30.46 1810.68 2038.05 ;
     RECT  1881.32 30.46 1884.52 2038.05 ;
     RECT  1955.16 30.46 1958.36 2038.05 ;
     RECT  2029.0 30.46 2032.2 2038.05 ;
     RECT  2102.84 30.46 2106.04 2038.05 ;
     RECT  2176.68 30.46 2179.88 2038.05 ;
     RECT  2250.52 30.46 2253.72 2038.05 ;
     RECT  2324.36 30.46 2327.56 2038.05 ;
     RECT  2398.2 30.46 2401.4 2038.05 ;
     RECT  2472.04 30.46 2475.24 2038.05 ;
     RECT  2545.88 30.46 2549.08 2038.05 ;
     RECT  2619.72 30.46 2622.92 2038.05 ;
     RECT  17.0 19.46 22.0 2044.42 ;
     RECT  35.32 19.46 38.52 2044.42 ;
     RECT  109.16 19.46 112.36 2044.42 ;
     RECT  183.0 19.46 186.2 2044.42 ;
     RECT  256.84 19.46 260.04 2044.42 ;
     RECT  330.68 19.46 333.88 2044.42 ;
     RECT  404.52 19.46 407.72 2044.42 ;
     RECT  478.36 19.46 481.56 2044.42 ;
     RECT  1216.76 19.46 1219.96 2044.42 ;
     RECT  2636.24 19.46 2641.24 2044.42 ;
     RECT  10.0 12.46 15.0 2051.42 ;
     RECT  40.52 12.46 43.72 2051.42 ;
     RECT  114.36 12.46 117.56 2051.42 ;
     RECT  188.2 12.46 191.4 2051.42 ;
     RECT  262.04 12.46 265.24 2051.42 ;
     RECT  335.88 12.46 339.08 2051.42 ;
     RECT  409.72 12.46 412.92 2051.42 ;
     RECT  483.56 12.46 486.76 2051.42 ;
     RECT  557.4 12.46 560.6 2051.42 ;
     RECT  631.24 12.46 634.44 2051.42 ;
     RECT  705.08 12.46 708.28 2051.42 ;
     RECT  778.92 12.46 782.12 2051.42 ;
     RECT  852.76 12.46 855.96 2051.42 ;
     RECT  926.6 12.46 929.8 2051.42 ;
     RECT  1000.44 12.46 1003.64 2051.42 ;
     RECT  1074.28 12.46 1077.48 2051.42 ;
     RECT  1148.12 12.46 1151.32 2051.42 ;
     RECT  1221.96 12.46 1225.16 2051.42 ;
     RECT  1295.8 12.46 1299.0 2051.42 ;
     RECT  1369.64 12.46 1372.84 2051.42 ;
     RECT  1443.48 12.46 1446.68 2051.42 ;
     RECT  1517.32 12.46 1520.52 2051.42 ;
     RECT  1591.16 12.46 1594.36 2051.42 ;
     RECT  1665.0 12.46 1668.2 2051.42 ;
     RECT  1738.84 12.46 1742.04 2051.42 ;
     RECT  1812.68 12.46 1815.88 2051.42 ;
     RECT  1886.52 12.46 1889.72 2051.42 ;
     RECT  1960.36 12.46 1963.56 2051.42 ;
     RECT  2034.2 12.46 2037.4 2051.42 ;
     RECT  2108.04 12.46 2111.24 2051.42 ;
     RECT  2181.88 12.46 2185.08 2051.42 ;
     RECT  2255.72 12.46 2258.92 2051.42 ;
     RECT  2329.56 12.46 2332.76 2051.42 ;
     RECT  2403.4 12.46 2406.6 2051.42 ;
     RECT  2477.24 12.46 2480.44 2051.42 ;
     RECT  2551.08 12.46 2554.28 2051.42 ;
     RECT  2624.92 12.46 2628.12 2051.42 ;
     RECT  2643.24 12.46 2648.24 2051.42 ;
     RECT  427.04 10.0 437.04 2063.88 ;
     RECT  439.04 0.0 449.04 2053.88 ;
     RECT  870.08 0.0 880.08 2053.88 ;
     RECT  882.08 10.0 892.08 2063.88 ;
     RECT  1313.12 10.0 1323.12 2063.88 ;
     RECT  1325.12 0.0 1335.12 2053.88 ;
     RECT  1756.16 0.0 1766.16 2053.88 ;
     RECT  1768.16 10.0 1778.16 2063.88 ;
     RECT  2199.2 10.0 2209.2 2063.88 ;
     RECT  2211.2 0.0 2221.2 2053.88 ;
  END
END tdec
END LIBRARY
