# ==============================================================================
# huffman_packer_l8.lef: abstract of the packer
# ==============================================================================
#
# Written by make views from the routed layout, and copied into views/l8/
# by make l8-views-commit. The M7 obstruction leaves open the strip between
# the end of each supply strap and the outline, where the parent joins
# its grid to the strap, and keeps the wide-metal spacing from each strap.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO huffman_packer_l8
  FOREIGN huffman_packer_l8 0 0 ;
  CLASS BLOCK ;
  SIZE 152.28 BY 101.52 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.096 101.436 72.12 101.52 ;
    END
  END clk
  PIN lit_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.528 0.084 96.552 ;
    END
  END lit_data[0]
  PIN lit_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.264 0.084 87.288 ;
    END
  END lit_data[10]
  PIN lit_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.352 0.084 86.376 ;
    END
  END lit_data[11]
  PIN lit_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.392 0.084 85.416 ;
    END
  END lit_data[12]
  PIN lit_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.48 0.084 84.504 ;
    END
  END lit_data[13]
  PIN lit_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.568 0.084 83.592 ;
    END
  END lit_data[14]
  PIN lit_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.656 0.084 82.68 ;
    END
  END lit_data[15]
  PIN lit_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END lit_data[16]
  PIN lit_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.784 0.084 80.808 ;
    END
  END lit_data[17]
  PIN lit_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.872 0.084 79.896 ;
    END
  END lit_data[18]
  PIN lit_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.084 78.984 ;
    END
  END lit_data[19]
  PIN lit_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.568 0.084 95.592 ;
    END
  END lit_data[1]
  PIN lit_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78 0.084 78.024 ;
    END
  END lit_data[20]
  PIN lit_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.088 0.084 77.112 ;
    END
  END lit_data[21]
  PIN lit_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.176 0.084 76.2 ;
    END
  END lit_data[22]
  PIN lit_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.264 0.084 75.288 ;
    END
  END lit_data[23]
  PIN lit_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.304 0.084 74.328 ;
    END
  END lit_data[24]
  PIN lit_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.392 0.084 73.416 ;
    END
  END lit_data[25]
  PIN lit_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.084 72.504 ;
    END
  END lit_data[26]
  PIN lit_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.568 0.084 71.592 ;
    END
  END lit_data[27]
  PIN lit_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.084 70.632 ;
    END
  END lit_data[28]
  PIN lit_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.696 0.084 69.72 ;
    END
  END lit_data[29]
  PIN lit_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.656 0.084 94.68 ;
    END
  END lit_data[2]
  PIN lit_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.784 0.084 68.808 ;
    END
  END lit_data[30]
  PIN lit_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.872 0.084 67.896 ;
    END
  END lit_data[31]
  PIN lit_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.912 0.084 66.936 ;
    END
  END lit_data[32]
  PIN lit_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66 0.084 66.024 ;
    END
  END lit_data[33]
  PIN lit_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.088 0.084 65.112 ;
    END
  END lit_data[34]
  PIN lit_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.176 0.084 64.2 ;
    END
  END lit_data[35]
  PIN lit_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.216 0.084 63.24 ;
    END
  END lit_data[36]
  PIN lit_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.084 62.328 ;
    END
  END lit_data[37]
  PIN lit_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.392 0.084 61.416 ;
    END
  END lit_data[38]
  PIN lit_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.432 0.084 60.456 ;
    END
  END lit_data[39]
  PIN lit_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.744 0.084 93.768 ;
    END
  END lit_data[3]
  PIN lit_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.52 0.084 59.544 ;
    END
  END lit_data[40]
  PIN lit_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.608 0.084 58.632 ;
    END
  END lit_data[41]
  PIN lit_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.696 0.084 57.72 ;
    END
  END lit_data[42]
  PIN lit_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END lit_data[43]
  PIN lit_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.824 0.084 55.848 ;
    END
  END lit_data[44]
  PIN lit_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.084 54.936 ;
    END
  END lit_data[45]
  PIN lit_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54 0.084 54.024 ;
    END
  END lit_data[46]
  PIN lit_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.04 0.084 53.064 ;
    END
  END lit_data[47]
  PIN lit_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END lit_data[48]
  PIN lit_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.216 0.084 51.24 ;
    END
  END lit_data[49]
  PIN lit_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.832 0.084 92.856 ;
    END
  END lit_data[4]
  PIN lit_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.304 0.084 50.328 ;
    END
  END lit_data[50]
  PIN lit_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.344 0.084 49.368 ;
    END
  END lit_data[51]
  PIN lit_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.432 0.084 48.456 ;
    END
  END lit_data[52]
  PIN lit_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.084 47.544 ;
    END
  END lit_data[53]
  PIN lit_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.608 0.084 46.632 ;
    END
  END lit_data[54]
  PIN lit_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.648 0.084 45.672 ;
    END
  END lit_data[55]
  PIN lit_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.736 0.084 44.76 ;
    END
  END lit_data[56]
  PIN lit_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.824 0.084 43.848 ;
    END
  END lit_data[57]
  PIN lit_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.912 0.084 42.936 ;
    END
  END lit_data[58]
  PIN lit_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.952 0.084 41.976 ;
    END
  END lit_data[59]
  PIN lit_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.872 0.084 91.896 ;
    END
  END lit_data[5]
  PIN lit_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.04 0.084 41.064 ;
    END
  END lit_data[60]
  PIN lit_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.128 0.084 40.152 ;
    END
  END lit_data[61]
  PIN lit_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.216 0.084 39.24 ;
    END
  END lit_data[62]
  PIN lit_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.256 0.084 38.28 ;
    END
  END lit_data[63]
  PIN lit_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.96 0.084 90.984 ;
    END
  END lit_data[6]
  PIN lit_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.048 0.084 90.072 ;
    END
  END lit_data[7]
  PIN lit_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.136 0.084 89.16 ;
    END
  END lit_data[8]
  PIN lit_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.084 88.2 ;
    END
  END lit_data[9]
  PIN lit_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.432 0.084 36.456 ;
    END
  END lit_ready
  PIN lit_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.344 0.084 37.368 ;
    END
  END lit_valid
  PIN pk_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 96.528 152.28 96.552 ;
    END
  END pk_tdata[0]
  PIN pk_tdata[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 26.112 152.28 26.136 ;
    END
  END pk_tdata[100]
  PIN pk_tdata[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 25.392 152.28 25.416 ;
    END
  END pk_tdata[101]
  PIN pk_tdata[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 24.72 152.28 24.744 ;
    END
  END pk_tdata[102]
  PIN pk_tdata[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 24 152.28 24.024 ;
    END
  END pk_tdata[103]
  PIN pk_tdata[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 23.28 152.28 23.304 ;
    END
  END pk_tdata[104]
  PIN pk_tdata[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 22.608 152.28 22.632 ;
    END
  END pk_tdata[105]
  PIN pk_tdata[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 21.888 152.28 21.912 ;
    END
  END pk_tdata[106]
  PIN pk_tdata[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 21.168 152.28 21.192 ;
    END
  END pk_tdata[107]
  PIN pk_tdata[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 20.496 152.28 20.52 ;
    END
  END pk_tdata[108]
  PIN pk_tdata[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 19.776 152.28 19.8 ;
    END
  END pk_tdata[109]
  PIN pk_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 89.472 152.28 89.496 ;
    END
  END pk_tdata[10]
  PIN pk_tdata[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 19.056 152.28 19.08 ;
    END
  END pk_tdata[110]
  PIN pk_tdata[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 18.384 152.28 18.408 ;
    END
  END pk_tdata[111]
  PIN pk_tdata[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 17.664 152.28 17.688 ;
    END
  END pk_tdata[112]
  PIN pk_tdata[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 16.944 152.28 16.968 ;
    END
  END pk_tdata[113]
  PIN pk_tdata[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 16.272 152.28 16.296 ;
    END
  END pk_tdata[114]
  PIN pk_tdata[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 15.552 152.28 15.576 ;
    END
  END pk_tdata[115]
  PIN pk_tdata[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 14.832 152.28 14.856 ;
    END
  END pk_tdata[116]
  PIN pk_tdata[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 14.16 152.28 14.184 ;
    END
  END pk_tdata[117]
  PIN pk_tdata[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 13.44 152.28 13.464 ;
    END
  END pk_tdata[118]
  PIN pk_tdata[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 12.72 152.28 12.744 ;
    END
  END pk_tdata[119]
  PIN pk_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 88.752 152.28 88.776 ;
    END
  END pk_tdata[11]
  PIN pk_tdata[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 12.048 152.28 12.072 ;
    END
  END pk_tdata[120]
  PIN pk_tdata[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 11.328 152.28 11.352 ;
    END
  END pk_tdata[121]
  PIN pk_tdata[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 10.608 152.28 10.632 ;
    END
  END pk_tdata[122]
  PIN pk_tdata[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 9.936 152.28 9.96 ;
    END
  END pk_tdata[123]
  PIN pk_tdata[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 9.216 152.28 9.24 ;
    END
  END pk_tdata[124]
  PIN pk_tdata[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 8.496 152.28 8.52 ;
    END
  END pk_tdata[125]
  PIN pk_tdata[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 7.824 152.28 7.848 ;
    END
  END pk_tdata[126]
  PIN pk_tdata[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 7.104 152.28 7.128 ;
    END
  END pk_tdata[127]
  PIN pk_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 88.08 152.28 88.104 ;
    END
  END pk_tdata[12]
  PIN pk_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 87.36 152.28 87.384 ;
    END
  END pk_tdata[13]
  PIN pk_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 86.64 152.28 86.664 ;
    END
  END pk_tdata[14]
  PIN pk_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 85.968 152.28 85.992 ;
    END
  END pk_tdata[15]
  PIN pk_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 85.248 152.28 85.272 ;
    END
  END pk_tdata[16]
  PIN pk_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 84.528 152.28 84.552 ;
    END
  END pk_tdata[17]
  PIN pk_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 83.856 152.28 83.88 ;
    END
  END pk_tdata[18]
  PIN pk_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 83.136 152.28 83.16 ;
    END
  END pk_tdata[19]
  PIN pk_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 95.808 152.28 95.832 ;
    END
  END pk_tdata[1]
  PIN pk_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 82.416 152.28 82.44 ;
    END
  END pk_tdata[20]
  PIN pk_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 81.744 152.28 81.768 ;
    END
  END pk_tdata[21]
  PIN pk_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 81.024 152.28 81.048 ;
    END
  END pk_tdata[22]
  PIN pk_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 80.304 152.28 80.328 ;
    END
  END pk_tdata[23]
  PIN pk_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 79.632 152.28 79.656 ;
    END
  END pk_tdata[24]
  PIN pk_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 78.912 152.28 78.936 ;
    END
  END pk_tdata[25]
  PIN pk_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 78.192 152.28 78.216 ;
    END
  END pk_tdata[26]
  PIN pk_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 77.52 152.28 77.544 ;
    END
  END pk_tdata[27]
  PIN pk_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 76.8 152.28 76.824 ;
    END
  END pk_tdata[28]
  PIN pk_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 76.08 152.28 76.104 ;
    END
  END pk_tdata[29]
  PIN pk_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 95.088 152.28 95.112 ;
    END
  END pk_tdata[2]
  PIN pk_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 75.408 152.28 75.432 ;
    END
  END pk_tdata[30]
  PIN pk_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 74.688 152.28 74.712 ;
    END
  END pk_tdata[31]
  PIN pk_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 73.968 152.28 73.992 ;
    END
  END pk_tdata[32]
  PIN pk_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 73.296 152.28 73.32 ;
    END
  END pk_tdata[33]
  PIN pk_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 72.576 152.28 72.6 ;
    END
  END pk_tdata[34]
  PIN pk_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 71.856 152.28 71.88 ;
    END
  END pk_tdata[35]
  PIN pk_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 71.184 152.28 71.208 ;
    END
  END pk_tdata[36]
  PIN pk_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 70.464 152.28 70.488 ;
    END
  END pk_tdata[37]
  PIN pk_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 69.744 152.28 69.768 ;
    END
  END pk_tdata[38]
  PIN pk_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 69.072 152.28 69.096 ;
    END
  END pk_tdata[39]
  PIN pk_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 94.416 152.28 94.44 ;
    END
  END pk_tdata[3]
  PIN pk_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 68.352 152.28 68.376 ;
    END
  END pk_tdata[40]
  PIN pk_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 67.632 152.28 67.656 ;
    END
  END pk_tdata[41]
  PIN pk_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 66.96 152.28 66.984 ;
    END
  END pk_tdata[42]
  PIN pk_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 66.24 152.28 66.264 ;
    END
  END pk_tdata[43]
  PIN pk_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 65.52 152.28 65.544 ;
    END
  END pk_tdata[44]
  PIN pk_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 64.848 152.28 64.872 ;
    END
  END pk_tdata[45]
  PIN pk_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 64.128 152.28 64.152 ;
    END
  END pk_tdata[46]
  PIN pk_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 63.408 152.28 63.432 ;
    END
  END pk_tdata[47]
  PIN pk_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 62.736 152.28 62.76 ;
    END
  END pk_tdata[48]
  PIN pk_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 62.016 152.28 62.04 ;
    END
  END pk_tdata[49]
  PIN pk_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 93.696 152.28 93.72 ;
    END
  END pk_tdata[4]
  PIN pk_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 61.296 152.28 61.32 ;
    END
  END pk_tdata[50]
  PIN pk_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 60.624 152.28 60.648 ;
    END
  END pk_tdata[51]
  PIN pk_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 59.904 152.28 59.928 ;
    END
  END pk_tdata[52]
  PIN pk_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 59.184 152.28 59.208 ;
    END
  END pk_tdata[53]
  PIN pk_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 58.512 152.28 58.536 ;
    END
  END pk_tdata[54]
  PIN pk_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 57.792 152.28 57.816 ;
    END
  END pk_tdata[55]
  PIN pk_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 57.072 152.28 57.096 ;
    END
  END pk_tdata[56]
  PIN pk_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 56.4 152.28 56.424 ;
    END
  END pk_tdata[57]
  PIN pk_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 55.68 152.28 55.704 ;
    END
  END pk_tdata[58]
  PIN pk_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 54.96 152.28 54.984 ;
    END
  END pk_tdata[59]
  PIN pk_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 92.976 152.28 93 ;
    END
  END pk_tdata[5]
  PIN pk_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 54.288 152.28 54.312 ;
    END
  END pk_tdata[60]
  PIN pk_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 53.568 152.28 53.592 ;
    END
  END pk_tdata[61]
  PIN pk_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 52.848 152.28 52.872 ;
    END
  END pk_tdata[62]
  PIN pk_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 52.176 152.28 52.2 ;
    END
  END pk_tdata[63]
  PIN pk_tdata[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 51.456 152.28 51.48 ;
    END
  END pk_tdata[64]
  PIN pk_tdata[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 50.736 152.28 50.76 ;
    END
  END pk_tdata[65]
  PIN pk_tdata[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 50.064 152.28 50.088 ;
    END
  END pk_tdata[66]
  PIN pk_tdata[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 49.344 152.28 49.368 ;
    END
  END pk_tdata[67]
  PIN pk_tdata[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 48.624 152.28 48.648 ;
    END
  END pk_tdata[68]
  PIN pk_tdata[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 47.952 152.28 47.976 ;
    END
  END pk_tdata[69]
  PIN pk_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 92.304 152.28 92.328 ;
    END
  END pk_tdata[6]
  PIN pk_tdata[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 47.232 152.28 47.256 ;
    END
  END pk_tdata[70]
  PIN pk_tdata[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 46.512 152.28 46.536 ;
    END
  END pk_tdata[71]
  PIN pk_tdata[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 45.84 152.28 45.864 ;
    END
  END pk_tdata[72]
  PIN pk_tdata[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 45.12 152.28 45.144 ;
    END
  END pk_tdata[73]
  PIN pk_tdata[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 44.4 152.28 44.424 ;
    END
  END pk_tdata[74]
  PIN pk_tdata[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 43.728 152.28 43.752 ;
    END
  END pk_tdata[75]
  PIN pk_tdata[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 43.008 152.28 43.032 ;
    END
  END pk_tdata[76]
  PIN pk_tdata[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 42.288 152.28 42.312 ;
    END
  END pk_tdata[77]
  PIN pk_tdata[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 41.616 152.28 41.64 ;
    END
  END pk_tdata[78]
  PIN pk_tdata[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 40.896 152.28 40.92 ;
    END
  END pk_tdata[79]
  PIN pk_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 91.584 152.28 91.608 ;
    END
  END pk_tdata[7]
  PIN pk_tdata[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 40.176 152.28 40.2 ;
    END
  END pk_tdata[80]
  PIN pk_tdata[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 39.504 152.28 39.528 ;
    END
  END pk_tdata[81]
  PIN pk_tdata[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 38.784 152.28 38.808 ;
    END
  END pk_tdata[82]
  PIN pk_tdata[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 38.064 152.28 38.088 ;
    END
  END pk_tdata[83]
  PIN pk_tdata[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 37.392 152.28 37.416 ;
    END
  END pk_tdata[84]
  PIN pk_tdata[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 36.672 152.28 36.696 ;
    END
  END pk_tdata[85]
  PIN pk_tdata[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 35.952 152.28 35.976 ;
    END
  END pk_tdata[86]
  PIN pk_tdata[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 35.28 152.28 35.304 ;
    END
  END pk_tdata[87]
  PIN pk_tdata[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 34.56 152.28 34.584 ;
    END
  END pk_tdata[88]
  PIN pk_tdata[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 33.84 152.28 33.864 ;
    END
  END pk_tdata[89]
  PIN pk_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 90.864 152.28 90.888 ;
    END
  END pk_tdata[8]
  PIN pk_tdata[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 33.168 152.28 33.192 ;
    END
  END pk_tdata[90]
  PIN pk_tdata[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 32.448 152.28 32.472 ;
    END
  END pk_tdata[91]
  PIN pk_tdata[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 31.728 152.28 31.752 ;
    END
  END pk_tdata[92]
  PIN pk_tdata[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 31.056 152.28 31.08 ;
    END
  END pk_tdata[93]
  PIN pk_tdata[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 30.336 152.28 30.36 ;
    END
  END pk_tdata[94]
  PIN pk_tdata[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 29.616 152.28 29.64 ;
    END
  END pk_tdata[95]
  PIN pk_tdata[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 28.944 152.28 28.968 ;
    END
  END pk_tdata[96]
  PIN pk_tdata[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 28.224 152.28 28.248 ;
    END
  END pk_tdata[97]
  PIN pk_tdata[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 27.504 152.28 27.528 ;
    END
  END pk_tdata[98]
  PIN pk_tdata[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 26.832 152.28 26.856 ;
    END
  END pk_tdata[99]
  PIN pk_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 90.192 152.28 90.216 ;
    END
  END pk_tdata[9]
  PIN pk_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 5.712 152.28 5.736 ;
    END
  END pk_tlast
  PIN pk_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 4.992 152.28 5.016 ;
    END
  END pk_tready
  PIN pk_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  152.196 6.384 152.28 6.408 ;
    END
  END pk_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.096 0 72.12 0.084 ;
    END
  END ring_clk
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 0 73.464 0.084 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 0 76.152 0.084 ;
    END
  END ring_shift
  PIN ring_si
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.784 0 74.808 0.084 ;
    END
  END ring_si
  PIN ring_so
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.816 0 78.84 0.084 ;
    END
  END ring_so
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.472 0 77.496 0.084 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 101.436 76.152 101.52 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 101.436 80.184 101.52 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.552 101.436 3.576 101.52 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.664 101.436 101.688 101.52 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.728 101.436 109.752 101.52 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 101.436 119.16 101.52 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.2 101.436 127.224 101.52 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.264 101.436 135.288 101.52 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 101.436 144.696 101.52 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.616 101.436 11.64 101.52 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.024 101.436 21.048 101.52 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.088 101.436 29.112 101.52 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.152 101.436 37.176 101.52 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 101.436 46.584 101.52 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.624 101.436 54.648 101.52 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 101.436 62.712 101.52 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 101.436 84.216 101.52 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.6 101.436 93.624 101.52 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.584 101.436 7.608 101.52 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.696 101.436 105.72 101.52 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.104 101.436 115.128 101.52 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.168 101.436 123.192 101.52 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.232 101.436 131.256 101.52 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 101.436 140.664 101.52 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.704 101.436 148.728 101.52 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.992 101.436 17.016 101.52 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.056 101.436 25.08 101.52 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.12 101.436 33.144 101.52 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.528 101.436 42.552 101.52 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 101.436 50.616 101.52 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.656 101.436 58.68 101.52 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.064 101.436 68.088 101.52 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 101.436 89.592 101.52 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.632 101.436 97.656 101.52 ;
    END
  END scan_out[9]
  PIN tbl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.472 0.084 35.496 ;
    END
  END tbl_data[0]
  PIN tbl_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.256 0.084 26.28 ;
    END
  END tbl_data[10]
  PIN tbl_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.344 0.084 25.368 ;
    END
  END tbl_data[11]
  PIN tbl_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.384 0.084 24.408 ;
    END
  END tbl_data[12]
  PIN tbl_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.472 0.084 23.496 ;
    END
  END tbl_data[13]
  PIN tbl_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.56 0.084 22.584 ;
    END
  END tbl_data[14]
  PIN tbl_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.648 0.084 21.672 ;
    END
  END tbl_data[15]
  PIN tbl_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.084 20.712 ;
    END
  END tbl_data[16]
  PIN tbl_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.776 0.084 19.8 ;
    END
  END tbl_data[17]
  PIN tbl_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.864 0.084 18.888 ;
    END
  END tbl_data[18]
  PIN tbl_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.952 0.084 17.976 ;
    END
  END tbl_data[19]
  PIN tbl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.56 0.084 34.584 ;
    END
  END tbl_data[1]
  PIN tbl_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.992 0.084 17.016 ;
    END
  END tbl_data[20]
  PIN tbl_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.08 0.084 16.104 ;
    END
  END tbl_data[21]
  PIN tbl_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.168 0.084 15.192 ;
    END
  END tbl_data[22]
  PIN tbl_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.256 0.084 14.28 ;
    END
  END tbl_data[23]
  PIN tbl_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.296 0.084 13.32 ;
    END
  END tbl_data[24]
  PIN tbl_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.384 0.084 12.408 ;
    END
  END tbl_data[25]
  PIN tbl_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.472 0.084 11.496 ;
    END
  END tbl_data[26]
  PIN tbl_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.512 0.084 10.536 ;
    END
  END tbl_data[27]
  PIN tbl_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.6 0.084 9.624 ;
    END
  END tbl_data[28]
  PIN tbl_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.688 0.084 8.712 ;
    END
  END tbl_data[29]
  PIN tbl_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.648 0.084 33.672 ;
    END
  END tbl_data[2]
  PIN tbl_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.776 0.084 7.8 ;
    END
  END tbl_data[30]
  PIN tbl_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.816 0.084 6.84 ;
    END
  END tbl_data[31]
  PIN tbl_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.736 0.084 32.76 ;
    END
  END tbl_data[3]
  PIN tbl_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.776 0.084 31.8 ;
    END
  END tbl_data[4]
  PIN tbl_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.864 0.084 30.888 ;
    END
  END tbl_data[5]
  PIN tbl_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.952 0.084 29.976 ;
    END
  END tbl_data[6]
  PIN tbl_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.04 0.084 29.064 ;
    END
  END tbl_data[7]
  PIN tbl_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.08 0.084 28.104 ;
    END
  END tbl_data[8]
  PIN tbl_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.168 0.084 27.192 ;
    END
  END tbl_data[9]
  PIN tbl_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END tbl_ready
  PIN tbl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.904 0.084 5.928 ;
    END
  END tbl_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  135.744 1.071 136.288 100.449 ;
        RECT  120.768 1.071 121.312 100.449 ;
        RECT  105.792 1.071 106.336 100.449 ;
        RECT  90.816 1.071 91.36 100.449 ;
        RECT  75.84 1.071 76.384 100.449 ;
        RECT  60.864 1.071 61.408 100.449 ;
        RECT  45.888 1.071 46.432 100.449 ;
        RECT  30.912 1.071 31.456 100.449 ;
        RECT  15.936 1.071 16.48 100.449 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  143.232 1.071 143.776 100.449 ;
        RECT  128.256 1.071 128.8 100.449 ;
        RECT  113.28 1.071 113.824 100.449 ;
        RECT  98.304 1.071 98.848 100.449 ;
        RECT  83.328 1.071 83.872 100.449 ;
        RECT  68.352 1.071 68.896 100.449 ;
        RECT  53.376 1.071 53.92 100.449 ;
        RECT  38.4 1.071 38.944 100.449 ;
        RECT  23.424 1.071 23.968 100.449 ;
        RECT  8.448 1.071 8.992 100.449 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 152.28 101.52 ;
    LAYER LVTP ;
     RECT  0 0 152.28 101.52 ;
    LAYER RVTN ;
     RECT  0 0 152.28 101.52 ;
    LAYER RVTP ;
     RECT  0 0 152.28 101.52 ;
    LAYER SLVTN ;
     RECT  0 0 152.28 101.52 ;
    LAYER SLVTP ;
     RECT  0 0 152.28 101.52 ;
    LAYER M1 ;
     RECT  0 0 152.28 101.52 ;
    LAYER M2 ;
     RECT  0 0 152.28 101.52 ;
    LAYER M3 ;
     RECT  0 0 152.28 101.52 ;
    LAYER M4 ;
     RECT  0 0 152.28 101.52 ;
    LAYER M5 ;
     RECT  0 0 152.28 101.52 ;
    LAYER M6 ;
     RECT  0 0 152.28 101.52 ;
    LAYER M7 ;
     RECT  0 0 8.376 101.52 ;
     RECT  9.064 0 15.864 101.52 ;
     RECT  16.552 0 23.352 101.52 ;
     RECT  24.04 0 30.84 101.52 ;
     RECT  31.528 0 38.328 101.52 ;
     RECT  39.016 0 45.816 101.52 ;
     RECT  46.504 0 53.304 101.52 ;
     RECT  53.992 0 60.792 101.52 ;
     RECT  61.48 0 68.28 101.52 ;
     RECT  68.968 0 75.768 101.52 ;
     RECT  76.456 0 83.256 101.52 ;
     RECT  83.944 0 90.744 101.52 ;
     RECT  91.432 0 98.232 101.52 ;
     RECT  98.92 0 105.72 101.52 ;
     RECT  106.408 0 113.208 101.52 ;
     RECT  113.896 0 120.696 101.52 ;
     RECT  121.384 0 128.184 101.52 ;
     RECT  128.872 0 135.672 101.52 ;
     RECT  136.36 0 143.16 101.52 ;
     RECT  143.848 0 152.28 101.52 ;
  END
END huffman_packer_l8
END LIBRARY
