# Abstract of the routed band_slice, written by make views; do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO band_slice
  FOREIGN band_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 106.92 BY 63.18 ;
  PIN band_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.568 0.084 41.592 ;
    END
  END band_in_data[0]
  PIN band_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.664 0.084 41.688 ;
    END
  END band_in_data[10]
  PIN band_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.528 0.084 42.552 ;
    END
  END band_in_data[11]
  PIN band_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.432 0.084 42.456 ;
    END
  END band_in_data[12]
  PIN band_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.624 0.084 42.648 ;
    END
  END band_in_data[13]
  PIN band_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.2 0.084 43.224 ;
    END
  END band_in_data[14]
  PIN band_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.816 0.084 42.84 ;
    END
  END band_in_data[15]
  PIN band_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.104 0.084 43.128 ;
    END
  END band_in_data[16]
  PIN band_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.776 0.084 43.8 ;
    END
  END band_in_data[17]
  PIN band_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.72 0.084 42.744 ;
    END
  END band_in_data[18]
  PIN band_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.68 0.084 43.704 ;
    END
  END band_in_data[19]
  PIN band_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.76 0.084 41.784 ;
    END
  END band_in_data[1]
  PIN band_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.696 0.084 45.72 ;
    END
  END band_in_data[20]
  PIN band_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.736 0.084 44.76 ;
    END
  END band_in_data[21]
  PIN band_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.256 0.084 44.28 ;
    END
  END band_in_data[22]
  PIN band_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.084 43.608 ;
    END
  END band_in_data[23]
  PIN band_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.084 43.512 ;
    END
  END band_in_data[24]
  PIN band_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.912 0.084 42.936 ;
    END
  END band_in_data[25]
  PIN band_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.872 0.084 43.896 ;
    END
  END band_in_data[26]
  PIN band_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.352 0.084 44.376 ;
    END
  END band_in_data[27]
  PIN band_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.832 0.084 44.856 ;
    END
  END band_in_data[28]
  PIN band_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.084 44.472 ;
    END
  END band_in_data[29]
  PIN band_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.084 44.664 ;
    END
  END band_in_data[2]
  PIN band_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.16 0.084 44.184 ;
    END
  END band_in_data[30]
  PIN band_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.312 0.084 45.336 ;
    END
  END band_in_data[31]
  PIN band_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.08 0.084 46.104 ;
    END
  END band_in_data[3]
  PIN band_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.928 0.084 44.952 ;
    END
  END band_in_data[4]
  PIN band_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.792 0.084 45.816 ;
    END
  END band_in_data[5]
  PIN band_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.176 0.084 46.2 ;
    END
  END band_in_data[6]
  PIN band_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.368 0.084 46.392 ;
    END
  END band_in_data[7]
  PIN band_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.504 0.084 45.528 ;
    END
  END band_in_data[8]
  PIN band_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.216 0.084 45.24 ;
    END
  END band_in_data[9]
  PIN band_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.084 46.968 ;
    END
  END band_in_valid
  PIN basis_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 16.608 106.92 16.632 ;
    END
  END basis_out_data[0]
  PIN basis_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 27.744 106.92 27.768 ;
    END
  END basis_out_data[10]
  PIN basis_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.376 106.92 29.4 ;
    END
  END basis_out_data[11]
  PIN basis_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.912 106.92 30.936 ;
    END
  END basis_out_data[12]
  PIN basis_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.392 106.92 31.416 ;
    END
  END basis_out_data[13]
  PIN basis_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.696 106.92 33.72 ;
    END
  END basis_out_data[14]
  PIN basis_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.208 106.92 62.232 ;
    END
  END basis_out_data[15]
  PIN basis_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.856 106.92 29.88 ;
    END
  END basis_out_data[16]
  PIN basis_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.816 106.92 30.84 ;
    END
  END basis_out_data[17]
  PIN basis_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.72 106.92 30.744 ;
    END
  END basis_out_data[18]
  PIN basis_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.624 106.92 30.648 ;
    END
  END basis_out_data[19]
  PIN basis_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.032 106.92 28.056 ;
    END
  END basis_out_data[1]
  PIN basis_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.832 106.92 32.856 ;
    END
  END basis_out_data[20]
  PIN basis_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.64 106.92 32.664 ;
    END
  END basis_out_data[21]
  PIN basis_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.928 106.92 32.952 ;
    END
  END basis_out_data[22]
  PIN basis_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.024 106.92 33.048 ;
    END
  END basis_out_data[23]
  PIN basis_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.352 106.92 32.376 ;
    END
  END basis_out_data[24]
  PIN basis_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.448 106.92 32.472 ;
    END
  END basis_out_data[25]
  PIN basis_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.064 106.92 32.088 ;
    END
  END basis_out_data[26]
  PIN basis_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.16 106.92 32.184 ;
    END
  END basis_out_data[27]
  PIN basis_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.256 106.92 32.28 ;
    END
  END basis_out_data[28]
  PIN basis_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.968 106.92 31.992 ;
    END
  END basis_out_data[29]
  PIN basis_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 24.096 106.92 24.12 ;
    END
  END basis_out_data[2]
  PIN basis_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.872 106.92 31.896 ;
    END
  END basis_out_data[30]
  PIN basis_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 5.184 106.92 5.208 ;
    END
  END basis_out_data[31]
  PIN basis_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 27.936 106.92 27.96 ;
    END
  END basis_out_data[32]
  PIN basis_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 10.464 106.92 10.488 ;
    END
  END basis_out_data[33]
  PIN basis_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.664 106.92 29.688 ;
    END
  END basis_out_data[34]
  PIN basis_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.176 106.92 58.2 ;
    END
  END basis_out_data[35]
  PIN basis_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.136 106.92 59.16 ;
    END
  END basis_out_data[36]
  PIN basis_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.56 106.92 58.584 ;
    END
  END basis_out_data[37]
  PIN basis_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 57.408 106.92 57.432 ;
    END
  END basis_out_data[38]
  PIN basis_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.272 106.92 58.296 ;
    END
  END basis_out_data[39]
  PIN basis_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 26.304 106.92 26.328 ;
    END
  END basis_out_data[3]
  PIN basis_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.232 106.92 59.256 ;
    END
  END basis_out_data[40]
  PIN basis_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 57.6 106.92 57.624 ;
    END
  END basis_out_data[41]
  PIN basis_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.944 106.92 58.968 ;
    END
  END basis_out_data[42]
  PIN basis_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.08 106.92 58.104 ;
    END
  END basis_out_data[43]
  PIN basis_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 35.04 106.92 35.064 ;
    END
  END basis_out_data[44]
  PIN basis_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.368 106.92 58.392 ;
    END
  END basis_out_data[45]
  PIN basis_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 57.504 106.92 57.528 ;
    END
  END basis_out_data[46]
  PIN basis_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.272 106.92 34.296 ;
    END
  END basis_out_data[47]
  PIN basis_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.088 106.92 29.112 ;
    END
  END basis_out_data[48]
  PIN basis_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 14.784 106.92 14.808 ;
    END
  END basis_out_data[49]
  PIN basis_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 27.072 106.92 27.096 ;
    END
  END basis_out_data[4]
  PIN basis_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12.96 106.92 12.984 ;
    END
  END basis_out_data[50]
  PIN basis_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.736 106.92 32.76 ;
    END
  END basis_out_data[51]
  PIN basis_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 39.936 106.92 39.96 ;
    END
  END basis_out_data[52]
  PIN basis_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.12 106.92 33.144 ;
    END
  END basis_out_data[53]
  PIN basis_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 37.824 106.92 37.848 ;
    END
  END basis_out_data[54]
  PIN basis_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.68 106.92 31.704 ;
    END
  END basis_out_data[55]
  PIN basis_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.464 106.92 34.488 ;
    END
  END basis_out_data[56]
  PIN basis_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 35.232 106.92 35.256 ;
    END
  END basis_out_data[57]
  PIN basis_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 23.712 106.92 23.736 ;
    END
  END basis_out_data[58]
  PIN basis_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.56 106.92 34.584 ;
    END
  END basis_out_data[59]
  PIN basis_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 26.976 106.92 27 ;
    END
  END basis_out_data[5]
  PIN basis_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.984 106.92 34.008 ;
    END
  END basis_out_data[60]
  PIN basis_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.76 106.92 29.784 ;
    END
  END basis_out_data[61]
  PIN basis_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.312 106.92 33.336 ;
    END
  END basis_out_data[62]
  PIN basis_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 53.184 106.92 53.208 ;
    END
  END basis_out_data[63]
  PIN basis_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.704 106.92 28.728 ;
    END
  END basis_out_data[6]
  PIN basis_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 27.168 106.92 27.192 ;
    END
  END basis_out_data[7]
  PIN basis_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 27.84 106.92 27.864 ;
    END
  END basis_out_data[8]
  PIN basis_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.544 106.92 32.568 ;
    END
  END basis_out_data[9]
  PIN basis_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.568 106.92 29.592 ;
    END
  END basis_out_valid
  PIN cfg_in_deskew_cycles[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 44.448 106.92 44.472 ;
    END
  END cfg_in_deskew_cycles[0]
  PIN cfg_in_deskew_cycles[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 45.504 106.92 45.528 ;
    END
  END cfg_in_deskew_cycles[1]
  PIN cfg_in_deskew_cycles[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.56 106.92 46.584 ;
    END
  END cfg_in_deskew_cycles[2]
  PIN cfg_in_deskew_cycles[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 43.488 106.92 43.512 ;
    END
  END cfg_in_deskew_cycles[3]
  PIN cfg_in_deskew_cycles[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 42.624 106.92 42.648 ;
    END
  END cfg_in_deskew_cycles[4]
  PIN cfg_in_deskew_half
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 24.672 106.92 24.696 ;
    END
  END cfg_in_deskew_half
  PIN cfg_in_deskew_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 51.648 106.92 51.672 ;
    END
  END cfg_in_deskew_write
  PIN cfg_in_fold_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 14.592 106.92 14.616 ;
    END
  END cfg_in_fold_enable
  PIN cfg_in_inband_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.904 106.92 47.928 ;
    END
  END cfg_in_inband_enable
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.888 106.92 33.912 ;
    END
  END clk
  PIN coef_in_commit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 15.264 106.92 15.288 ;
    END
  END coef_in_commit
  PIN coef_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.408 106.92 33.432 ;
    END
  END coef_in_data[0]
  PIN coef_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.616 106.92 47.64 ;
    END
  END coef_in_data[10]
  PIN coef_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12.096 106.92 12.12 ;
    END
  END coef_in_data[11]
  PIN coef_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.504 106.92 33.528 ;
    END
  END coef_in_data[12]
  PIN coef_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 9.408 106.92 9.432 ;
    END
  END coef_in_data[13]
  PIN coef_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.424 106.92 47.448 ;
    END
  END coef_in_data[14]
  PIN coef_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.08 106.92 34.104 ;
    END
  END coef_in_data[15]
  PIN coef_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.896 106.92 28.92 ;
    END
  END coef_in_data[16]
  PIN coef_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.752 106.92 46.776 ;
    END
  END coef_in_data[17]
  PIN coef_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.6 106.92 33.624 ;
    END
  END coef_in_data[18]
  PIN coef_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.216 106.92 33.24 ;
    END
  END coef_in_data[19]
  PIN coef_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.528 106.92 30.552 ;
    END
  END coef_in_data[1]
  PIN coef_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.472 106.92 29.496 ;
    END
  END coef_in_data[20]
  PIN coef_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.28 106.92 29.304 ;
    END
  END coef_in_data[21]
  PIN coef_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.792 106.92 33.816 ;
    END
  END coef_in_data[22]
  PIN coef_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.128 106.92 28.152 ;
    END
  END coef_in_data[23]
  PIN coef_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.176 106.92 34.2 ;
    END
  END coef_in_data[24]
  PIN coef_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 35.136 106.92 35.16 ;
    END
  END coef_in_data[25]
  PIN coef_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.368 106.92 46.392 ;
    END
  END coef_in_data[26]
  PIN coef_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 36.384 106.92 36.408 ;
    END
  END coef_in_data[27]
  PIN coef_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.584 106.92 31.608 ;
    END
  END coef_in_data[2]
  PIN coef_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.776 106.92 31.8 ;
    END
  END coef_in_data[3]
  PIN coef_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.2 106.92 31.224 ;
    END
  END coef_in_data[4]
  PIN coef_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.104 106.92 31.128 ;
    END
  END coef_in_data[5]
  PIN coef_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.488 106.92 31.512 ;
    END
  END coef_in_data[6]
  PIN coef_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12.864 106.92 12.888 ;
    END
  END coef_in_data[7]
  PIN coef_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.008 106.92 31.032 ;
    END
  END coef_in_data[8]
  PIN coef_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12 106.92 12.024 ;
    END
  END coef_in_data[9]
  PIN coef_in_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.952 106.92 29.976 ;
    END
  END coef_in_index[0]
  PIN coef_in_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.24 106.92 30.264 ;
    END
  END coef_in_index[1]
  PIN coef_in_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.144 106.92 30.168 ;
    END
  END coef_in_index[2]
  PIN coef_in_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.048 106.92 30.072 ;
    END
  END coef_in_index[3]
  PIN coef_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.336 106.92 30.36 ;
    END
  END coef_in_valid
  PIN est_out_aligned[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 0.768 106.92 0.792 ;
    END
  END est_out_aligned[0]
  PIN est_out_aligned[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.152 106.92 1.176 ;
    END
  END est_out_aligned[10]
  PIN est_out_aligned[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.344 106.92 1.368 ;
    END
  END est_out_aligned[11]
  PIN est_out_aligned[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 0.864 106.92 0.888 ;
    END
  END est_out_aligned[12]
  PIN est_out_aligned[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 2.4 106.92 2.424 ;
    END
  END est_out_aligned[13]
  PIN est_out_aligned[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.608 106.92 28.632 ;
    END
  END est_out_aligned[14]
  PIN est_out_aligned[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.296 106.92 31.32 ;
    END
  END est_out_aligned[15]
  PIN est_out_aligned[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 35.328 106.92 35.352 ;
    END
  END est_out_aligned[16]
  PIN est_out_aligned[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.728 106.92 61.752 ;
    END
  END est_out_aligned[17]
  PIN est_out_aligned[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 60.576 106.92 60.6 ;
    END
  END est_out_aligned[18]
  PIN est_out_aligned[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.656 106.92 58.68 ;
    END
  END est_out_aligned[19]
  PIN est_out_aligned[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.056 106.92 1.08 ;
    END
  END est_out_aligned[1]
  PIN est_out_aligned[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.112 106.92 62.136 ;
    END
  END est_out_aligned[20]
  PIN est_out_aligned[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 60.192 106.92 60.216 ;
    END
  END est_out_aligned[21]
  PIN est_out_aligned[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.632 106.92 61.656 ;
    END
  END est_out_aligned[22]
  PIN est_out_aligned[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 57.984 106.92 58.008 ;
    END
  END est_out_aligned[23]
  PIN est_out_aligned[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.824 106.92 61.848 ;
    END
  END est_out_aligned[24]
  PIN est_out_aligned[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.344 106.92 61.368 ;
    END
  END est_out_aligned[25]
  PIN est_out_aligned[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.016 106.92 62.04 ;
    END
  END est_out_aligned[26]
  PIN est_out_aligned[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.92 106.92 61.944 ;
    END
  END est_out_aligned[27]
  PIN est_out_aligned[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.44 106.92 61.464 ;
    END
  END est_out_aligned[28]
  PIN est_out_aligned[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.536 106.92 61.56 ;
    END
  END est_out_aligned[29]
  PIN est_out_aligned[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.32 106.92 28.344 ;
    END
  END est_out_aligned[2]
  PIN est_out_aligned[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 37.248 106.92 37.272 ;
    END
  END est_out_aligned[30]
  PIN est_out_aligned[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.304 106.92 62.328 ;
    END
  END est_out_aligned[31]
  PIN est_out_aligned[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.248 106.92 1.272 ;
    END
  END est_out_aligned[3]
  PIN est_out_aligned[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 3.84 106.92 3.864 ;
    END
  END est_out_aligned[4]
  PIN est_out_aligned[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.44 106.92 1.464 ;
    END
  END est_out_aligned[5]
  PIN est_out_aligned[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.72 106.92 6.744 ;
    END
  END est_out_aligned[6]
  PIN est_out_aligned[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 0.96 106.92 0.984 ;
    END
  END est_out_aligned[7]
  PIN est_out_aligned[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 5.088 106.92 5.112 ;
    END
  END est_out_aligned[8]
  PIN est_out_aligned[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.536 106.92 1.56 ;
    END
  END est_out_aligned[9]
  PIN est_out_fold[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.968 106.92 7.992 ;
    END
  END est_out_fold[0]
  PIN est_out_fold[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 8.736 106.92 8.76 ;
    END
  END est_out_fold[10]
  PIN est_out_fold[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 9.696 106.92 9.72 ;
    END
  END est_out_fold[11]
  PIN est_out_fold[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 10.752 106.92 10.776 ;
    END
  END est_out_fold[12]
  PIN est_out_fold[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 10.848 106.92 10.872 ;
    END
  END est_out_fold[13]
  PIN est_out_fold[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 11.52 106.92 11.544 ;
    END
  END est_out_fold[14]
  PIN est_out_fold[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12.192 106.92 12.216 ;
    END
  END est_out_fold[15]
  PIN est_out_fold[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 15.84 106.92 15.864 ;
    END
  END est_out_fold[16]
  PIN est_out_fold[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 15.168 106.92 15.192 ;
    END
  END est_out_fold[17]
  PIN est_out_fold[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 16.512 106.92 16.536 ;
    END
  END est_out_fold[18]
  PIN est_out_fold[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 17.184 106.92 17.208 ;
    END
  END est_out_fold[19]
  PIN est_out_fold[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 9.6 106.92 9.624 ;
    END
  END est_out_fold[1]
  PIN est_out_fold[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 15.936 106.92 15.96 ;
    END
  END est_out_fold[20]
  PIN est_out_fold[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 16.896 106.92 16.92 ;
    END
  END est_out_fold[21]
  PIN est_out_fold[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 17.856 106.92 17.88 ;
    END
  END est_out_fold[22]
  PIN est_out_fold[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 17.952 106.92 17.976 ;
    END
  END est_out_fold[23]
  PIN est_out_fold[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 18.624 106.92 18.648 ;
    END
  END est_out_fold[24]
  PIN est_out_fold[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 18.816 106.92 18.84 ;
    END
  END est_out_fold[25]
  PIN est_out_fold[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 19.2 106.92 19.224 ;
    END
  END est_out_fold[26]
  PIN est_out_fold[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 19.776 106.92 19.8 ;
    END
  END est_out_fold[27]
  PIN est_out_fold[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 19.968 106.92 19.992 ;
    END
  END est_out_fold[28]
  PIN est_out_fold[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 20.64 106.92 20.664 ;
    END
  END est_out_fold[29]
  PIN est_out_fold[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 9.024 106.92 9.048 ;
    END
  END est_out_fold[2]
  PIN est_out_fold[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 20.736 106.92 20.76 ;
    END
  END est_out_fold[30]
  PIN est_out_fold[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 21.312 106.92 21.336 ;
    END
  END est_out_fold[31]
  PIN est_out_fold[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.432 106.92 6.456 ;
    END
  END est_out_fold[3]
  PIN est_out_fold[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 5.568 106.92 5.592 ;
    END
  END est_out_fold[4]
  PIN est_out_fold[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.048 106.92 6.072 ;
    END
  END est_out_fold[5]
  PIN est_out_fold[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 5.376 106.92 5.4 ;
    END
  END est_out_fold[6]
  PIN est_out_fold[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.296 106.92 7.32 ;
    END
  END est_out_fold[7]
  PIN est_out_fold[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.912 106.92 6.936 ;
    END
  END est_out_fold[8]
  PIN est_out_fold[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.68 106.92 7.704 ;
    END
  END est_out_fold[9]
  PIN est_out_own[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.328 106.92 47.352 ;
    END
  END est_out_own[0]
  PIN est_out_own[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 43.008 106.92 43.032 ;
    END
  END est_out_own[10]
  PIN est_out_own[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 44.064 106.92 44.088 ;
    END
  END est_out_own[11]
  PIN est_out_own[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 42.432 106.92 42.456 ;
    END
  END est_out_own[12]
  PIN est_out_own[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 42.144 106.92 42.168 ;
    END
  END est_out_own[13]
  PIN est_out_own[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 41.568 106.92 41.592 ;
    END
  END est_out_own[14]
  PIN est_out_own[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 41.472 106.92 41.496 ;
    END
  END est_out_own[15]
  PIN est_out_own[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 55.104 106.92 55.128 ;
    END
  END est_out_own[16]
  PIN est_out_own[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 55.776 106.92 55.8 ;
    END
  END est_out_own[17]
  PIN est_out_own[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 54.336 106.92 54.36 ;
    END
  END est_out_own[18]
  PIN est_out_own[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 56.544 106.92 56.568 ;
    END
  END est_out_own[19]
  PIN est_out_own[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.712 106.92 47.736 ;
    END
  END est_out_own[1]
  PIN est_out_own[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 55.296 106.92 55.32 ;
    END
  END est_out_own[20]
  PIN est_out_own[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 56.256 106.92 56.28 ;
    END
  END est_out_own[21]
  PIN est_out_own[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 56.832 106.92 56.856 ;
    END
  END est_out_own[22]
  PIN est_out_own[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 54.528 106.92 54.552 ;
    END
  END est_out_own[23]
  PIN est_out_own[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 53.76 106.92 53.784 ;
    END
  END est_out_own[24]
  PIN est_out_own[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 53.28 106.92 53.304 ;
    END
  END est_out_own[25]
  PIN est_out_own[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 53.376 106.92 53.4 ;
    END
  END est_out_own[26]
  PIN est_out_own[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 52.32 106.92 52.344 ;
    END
  END est_out_own[27]
  PIN est_out_own[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 52.224 106.92 52.248 ;
    END
  END est_out_own[28]
  PIN est_out_own[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 51.552 106.92 51.576 ;
    END
  END est_out_own[29]
  PIN est_out_own[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.944 106.92 46.968 ;
    END
  END est_out_own[2]
  PIN est_out_own[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 51.456 106.92 51.48 ;
    END
  END est_out_own[30]
  PIN est_out_own[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 50.4 106.92 50.424 ;
    END
  END est_out_own[31]
  PIN est_out_own[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.464 106.92 46.488 ;
    END
  END est_out_own[3]
  PIN est_out_own[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.08 106.92 46.104 ;
    END
  END est_out_own[4]
  PIN est_out_own[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 45.12 106.92 45.144 ;
    END
  END est_out_own[5]
  PIN est_out_own[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 45.408 106.92 45.432 ;
    END
  END est_out_own[6]
  PIN est_out_own[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 44.736 106.92 44.76 ;
    END
  END est_out_own[7]
  PIN est_out_own[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 44.16 106.92 44.184 ;
    END
  END est_out_own[8]
  PIN est_out_own[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 43.2 106.92 43.224 ;
    END
  END est_out_own[9]
  PIN est_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.432 106.92 30.456 ;
    END
  END est_out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 14.976 106.92 15 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.368 106.92 34.392 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.632 106.92 1.656 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.728 106.92 1.752 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.824 106.92 1.848 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.92 106.92 1.944 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.152 106.92 61.176 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 61.248 106.92 61.272 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.336 106.92 6.36 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 5.472 106.92 5.496 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 60.423 106.38 60.711 ;
        RECT  0.54 55.023 106.38 55.311 ;
        RECT  0.54 49.623 106.38 49.911 ;
        RECT  0.54 44.223 106.38 44.511 ;
        RECT  0.54 38.823 106.38 39.111 ;
        RECT  0.54 33.423 106.38 33.711 ;
        RECT  0.54 28.023 106.38 28.311 ;
        RECT  0.54 22.623 106.38 22.911 ;
        RECT  0.54 17.223 106.38 17.511 ;
        RECT  0.54 11.823 106.38 12.111 ;
        RECT  0.54 6.423 106.38 6.711 ;
        RECT  0.54 1.023 106.38 1.311 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 60.039 106.38 60.327 ;
        RECT  0.54 54.639 106.38 54.927 ;
        RECT  0.54 49.239 106.38 49.527 ;
        RECT  0.54 43.839 106.38 44.127 ;
        RECT  0.54 38.439 106.38 38.727 ;
        RECT  0.54 33.039 106.38 33.327 ;
        RECT  0.54 27.639 106.38 27.927 ;
        RECT  0.54 22.239 106.38 22.527 ;
        RECT  0.54 16.839 106.38 17.127 ;
        RECT  0.54 11.439 106.38 11.727 ;
        RECT  0.54 6.039 106.38 6.327 ;
        RECT  0.54 0.639 106.38 0.927 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 106.92 63.18 ;
    LAYER LVTP ;
     RECT  0 0 106.92 63.18 ;
    LAYER RVTN ;
     RECT  0 0 106.92 63.18 ;
    LAYER RVTP ;
     RECT  0 0 106.92 63.18 ;
    LAYER SLVTN ;
     RECT  0 0 106.92 63.18 ;
    LAYER SLVTP ;
     RECT  0 0 106.92 63.18 ;
    LAYER M1 ;
     RECT  0 0 106.92 63.18 ;
    LAYER M2 ;
     RECT  0 0 106.92 63.18 ;
    LAYER M3 ;
     RECT  0 0 106.92 63.18 ;
    LAYER M4 ;
     RECT  0 0 106.92 63.18 ;
    LAYER M5 ;
     RECT  0 0 106.92 63.18 ;
    LAYER M6 ;
     RECT  0 0 106.92 63.18 ;
  END
END band_slice
END LIBRARY
