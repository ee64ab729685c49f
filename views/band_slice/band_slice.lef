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
  SIZE 106.92 BY 64.26 ;
  PIN band_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.048 0.084 42.072 ;
    END
  END band_in_data[0]
  PIN band_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.144 0.084 42.168 ;
    END
  END band_in_data[10]
  PIN band_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.008 0.084 43.032 ;
    END
  END band_in_data[11]
  PIN band_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.104 0.084 43.128 ;
    END
  END band_in_data[12]
  PIN band_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.2 0.084 43.224 ;
    END
  END band_in_data[13]
  PIN band_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.392 0.084 43.416 ;
    END
  END band_in_data[14]
  PIN band_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.084 43.512 ;
    END
  END band_in_data[15]
  PIN band_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.776 0.084 43.8 ;
    END
  END band_in_data[16]
  PIN band_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.084 43.608 ;
    END
  END band_in_data[17]
  PIN band_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.544 0.084 44.568 ;
    END
  END band_in_data[18]
  PIN band_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.352 0.084 44.376 ;
    END
  END band_in_data[19]
  PIN band_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.24 0.084 42.264 ;
    END
  END band_in_data[1]
  PIN band_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.296 0.084 43.32 ;
    END
  END band_in_data[20]
  PIN band_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.68 0.084 43.704 ;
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
        RECT  0 44.16 0.084 44.184 ;
    END
  END band_in_data[23]
  PIN band_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.084 44.472 ;
    END
  END band_in_data[24]
  PIN band_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.12 0.084 45.144 ;
    END
  END band_in_data[25]
  PIN band_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.216 0.084 45.24 ;
    END
  END band_in_data[26]
  PIN band_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.084 44.664 ;
    END
  END band_in_data[27]
  PIN band_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.696 0.084 45.72 ;
    END
  END band_in_data[28]
  PIN band_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.312 0.084 45.336 ;
    END
  END band_in_data[29]
  PIN band_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.368 0.084 46.392 ;
    END
  END band_in_data[2]
  PIN band_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.56 0.084 46.584 ;
    END
  END band_in_data[30]
  PIN band_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.08 0.084 46.104 ;
    END
  END band_in_data[31]
  PIN band_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.984 0.084 46.008 ;
    END
  END band_in_data[3]
  PIN band_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.752 0.084 46.776 ;
    END
  END band_in_data[4]
  PIN band_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.928 0.084 44.952 ;
    END
  END band_in_data[5]
  PIN band_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.6 0.084 45.624 ;
    END
  END band_in_data[6]
  PIN band_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.272 0.084 46.296 ;
    END
  END band_in_data[7]
  PIN band_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.408 0.084 45.432 ;
    END
  END band_in_data[8]
  PIN band_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.848 0.084 46.872 ;
    END
  END band_in_data[9]
  PIN band_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.616 0.084 47.64 ;
    END
  END band_in_valid
  PIN basis_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 16.992 106.92 17.016 ;
    END
  END basis_out_data[0]
  PIN basis_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.32 106.92 28.344 ;
    END
  END basis_out_data[10]
  PIN basis_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.184 106.92 29.208 ;
    END
  END basis_out_data[11]
  PIN basis_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.68 106.92 31.704 ;
    END
  END basis_out_data[12]
  PIN basis_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.968 106.92 31.992 ;
    END
  END basis_out_data[13]
  PIN basis_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.792 106.92 33.816 ;
    END
  END basis_out_data[14]
  PIN basis_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 60.384 106.92 60.408 ;
    END
  END basis_out_data[15]
  PIN basis_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.432 106.92 30.456 ;
    END
  END basis_out_data[16]
  PIN basis_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.296 106.92 31.32 ;
    END
  END basis_out_data[17]
  PIN basis_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.584 106.92 31.608 ;
    END
  END basis_out_data[18]
  PIN basis_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.008 106.92 31.032 ;
    END
  END basis_out_data[19]
  PIN basis_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.56 106.92 34.584 ;
    END
  END basis_out_data[1]
  PIN basis_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.312 106.92 33.336 ;
    END
  END basis_out_data[20]
  PIN basis_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.216 106.92 33.24 ;
    END
  END basis_out_data[21]
  PIN basis_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.12 106.92 33.144 ;
    END
  END basis_out_data[22]
  PIN basis_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.504 106.92 33.528 ;
    END
  END basis_out_data[23]
  PIN basis_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.928 106.92 32.952 ;
    END
  END basis_out_data[24]
  PIN basis_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.024 106.92 33.048 ;
    END
  END basis_out_data[25]
  PIN basis_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.832 106.92 32.856 ;
    END
  END basis_out_data[26]
  PIN basis_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.736 106.92 32.76 ;
    END
  END basis_out_data[27]
  PIN basis_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.64 106.92 32.664 ;
    END
  END basis_out_data[28]
  PIN basis_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.544 106.92 32.568 ;
    END
  END basis_out_data[29]
  PIN basis_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 24.48 106.92 24.504 ;
    END
  END basis_out_data[2]
  PIN basis_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.776 106.92 31.8 ;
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
        RECT  106.836 28.416 106.92 28.44 ;
    END
  END basis_out_data[32]
  PIN basis_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 10.656 106.92 10.68 ;
    END
  END basis_out_data[33]
  PIN basis_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.08 106.92 34.104 ;
    END
  END basis_out_data[34]
  PIN basis_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.848 106.92 58.872 ;
    END
  END basis_out_data[35]
  PIN basis_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.424 106.92 59.448 ;
    END
  END basis_out_data[36]
  PIN basis_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.232 106.92 59.256 ;
    END
  END basis_out_data[37]
  PIN basis_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.464 106.92 58.488 ;
    END
  END basis_out_data[38]
  PIN basis_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.328 106.92 59.352 ;
    END
  END basis_out_data[39]
  PIN basis_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 26.688 106.92 26.712 ;
    END
  END basis_out_data[3]
  PIN basis_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.808 106.92 59.832 ;
    END
  END basis_out_data[40]
  PIN basis_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.368 106.92 58.392 ;
    END
  END basis_out_data[41]
  PIN basis_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 60.288 106.92 60.312 ;
    END
  END basis_out_data[42]
  PIN basis_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.136 106.92 59.16 ;
    END
  END basis_out_data[43]
  PIN basis_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 35.52 106.92 35.544 ;
    END
  END basis_out_data[44]
  PIN basis_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 60.096 106.92 60.12 ;
    END
  END basis_out_data[45]
  PIN basis_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 58.272 106.92 58.296 ;
    END
  END basis_out_data[46]
  PIN basis_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 35.136 106.92 35.16 ;
    END
  END basis_out_data[47]
  PIN basis_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.376 106.92 29.4 ;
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
        RECT  106.836 27.552 106.92 27.576 ;
    END
  END basis_out_data[4]
  PIN basis_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 13.44 106.92 13.464 ;
    END
  END basis_out_data[50]
  PIN basis_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.256 106.92 32.28 ;
    END
  END basis_out_data[51]
  PIN basis_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 40.512 106.92 40.536 ;
    END
  END basis_out_data[52]
  PIN basis_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.448 106.92 32.472 ;
    END
  END basis_out_data[53]
  PIN basis_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 38.4 106.92 38.424 ;
    END
  END basis_out_data[54]
  PIN basis_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.16 106.92 32.184 ;
    END
  END basis_out_data[55]
  PIN basis_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.752 106.92 34.776 ;
    END
  END basis_out_data[56]
  PIN basis_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 35.808 106.92 35.832 ;
    END
  END basis_out_data[57]
  PIN basis_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 23.808 106.92 23.832 ;
    END
  END basis_out_data[58]
  PIN basis_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.944 106.92 34.968 ;
    END
  END basis_out_data[59]
  PIN basis_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 27.456 106.92 27.48 ;
    END
  END basis_out_data[5]
  PIN basis_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.656 106.92 34.68 ;
    END
  END basis_out_data[60]
  PIN basis_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.336 106.92 30.36 ;
    END
  END basis_out_data[61]
  PIN basis_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.696 106.92 33.72 ;
    END
  END basis_out_data[62]
  PIN basis_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 54.144 106.92 54.168 ;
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
        RECT  106.836 27.648 106.92 27.672 ;
    END
  END basis_out_data[7]
  PIN basis_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.224 106.92 28.248 ;
    END
  END basis_out_data[8]
  PIN basis_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.6 106.92 33.624 ;
    END
  END basis_out_data[9]
  PIN basis_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.24 106.92 30.264 ;
    END
  END basis_out_valid
  PIN cfg_in_deskew_cycles[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 44.832 106.92 44.856 ;
    END
  END cfg_in_deskew_cycles[0]
  PIN cfg_in_deskew_cycles[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 45.696 106.92 45.72 ;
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
        RECT  106.836 44.256 106.92 44.28 ;
    END
  END cfg_in_deskew_cycles[4]
  PIN cfg_in_deskew_half
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 25.728 106.92 25.752 ;
    END
  END cfg_in_deskew_half
  PIN cfg_in_deskew_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 52.416 106.92 52.44 ;
    END
  END cfg_in_deskew_write
  PIN cfg_in_fold_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 15.072 106.92 15.096 ;
    END
  END cfg_in_fold_enable
  PIN cfg_in_inband_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 49.248 106.92 49.272 ;
    END
  END cfg_in_inband_enable
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.368 106.92 34.392 ;
    END
  END clk
  PIN coef_in_commit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.088 106.92 29.112 ;
    END
  END coef_in_commit
  PIN coef_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.352 106.92 32.376 ;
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
        RECT  106.836 12.576 106.92 12.6 ;
    END
  END coef_in_data[11]
  PIN coef_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.984 106.92 34.008 ;
    END
  END coef_in_data[12]
  PIN coef_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.968 106.92 7.992 ;
    END
  END coef_in_data[13]
  PIN coef_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.328 106.92 47.352 ;
    END
  END coef_in_data[14]
  PIN coef_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.176 106.92 34.2 ;
    END
  END coef_in_data[15]
  PIN coef_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.144 106.92 30.168 ;
    END
  END coef_in_data[16]
  PIN coef_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 49.824 106.92 49.848 ;
    END
  END coef_in_data[17]
  PIN coef_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.472 106.92 29.496 ;
    END
  END coef_in_data[18]
  PIN coef_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.888 106.92 33.912 ;
    END
  END coef_in_data[19]
  PIN coef_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.392 106.92 31.416 ;
    END
  END coef_in_data[1]
  PIN coef_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.608 106.92 28.632 ;
    END
  END coef_in_data[20]
  PIN coef_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.048 106.92 30.072 ;
    END
  END coef_in_data[21]
  PIN coef_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.272 106.92 34.296 ;
    END
  END coef_in_data[22]
  PIN coef_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 27.84 106.92 27.864 ;
    END
  END coef_in_data[23]
  PIN coef_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.848 106.92 34.872 ;
    END
  END coef_in_data[24]
  PIN coef_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 36.096 106.92 36.12 ;
    END
  END coef_in_data[25]
  PIN coef_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.52 106.92 47.544 ;
    END
  END coef_in_data[26]
  PIN coef_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 37.536 106.92 37.56 ;
    END
  END coef_in_data[27]
  PIN coef_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.872 106.92 31.896 ;
    END
  END coef_in_data[2]
  PIN coef_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 33.408 106.92 33.432 ;
    END
  END coef_in_data[3]
  PIN coef_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.8 106.92 28.824 ;
    END
  END coef_in_data[4]
  PIN coef_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.488 106.92 31.512 ;
    END
  END coef_in_data[5]
  PIN coef_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.104 106.92 31.128 ;
    END
  END coef_in_data[6]
  PIN coef_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12.384 106.92 12.408 ;
    END
  END coef_in_data[7]
  PIN coef_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 31.2 106.92 31.224 ;
    END
  END coef_in_data[8]
  PIN coef_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12.48 106.92 12.504 ;
    END
  END coef_in_data[9]
  PIN coef_in_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.624 106.92 30.648 ;
    END
  END coef_in_index[0]
  PIN coef_in_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.528 106.92 30.552 ;
    END
  END coef_in_index[1]
  PIN coef_in_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.816 106.92 30.84 ;
    END
  END coef_in_index[2]
  PIN coef_in_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.72 106.92 30.744 ;
    END
  END coef_in_index[3]
  PIN coef_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 30.912 106.92 30.936 ;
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
        RECT  106.836 1.056 106.92 1.08 ;
    END
  END est_out_aligned[10]
  PIN est_out_aligned[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.44 106.92 1.464 ;
    END
  END est_out_aligned[11]
  PIN est_out_aligned[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.344 106.92 1.368 ;
    END
  END est_out_aligned[12]
  PIN est_out_aligned[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 3.264 106.92 3.288 ;
    END
  END est_out_aligned[13]
  PIN est_out_aligned[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 28.992 106.92 29.016 ;
    END
  END est_out_aligned[14]
  PIN est_out_aligned[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 5.472 106.92 5.496 ;
    END
  END est_out_aligned[15]
  PIN est_out_aligned[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 36 106.92 36.024 ;
    END
  END est_out_aligned[16]
  PIN est_out_aligned[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.976 106.92 63 ;
    END
  END est_out_aligned[17]
  PIN est_out_aligned[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 37.92 106.92 37.944 ;
    END
  END est_out_aligned[18]
  PIN est_out_aligned[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 36.768 106.92 36.792 ;
    END
  END est_out_aligned[19]
  PIN est_out_aligned[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.152 106.92 1.176 ;
    END
  END est_out_aligned[1]
  PIN est_out_aligned[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 36.672 106.92 36.696 ;
    END
  END est_out_aligned[20]
  PIN est_out_aligned[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 37.44 106.92 37.464 ;
    END
  END est_out_aligned[21]
  PIN est_out_aligned[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 63.36 106.92 63.384 ;
    END
  END est_out_aligned[22]
  PIN est_out_aligned[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 38.688 106.92 38.712 ;
    END
  END est_out_aligned[23]
  PIN est_out_aligned[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 63.072 106.92 63.096 ;
    END
  END est_out_aligned[24]
  PIN est_out_aligned[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.688 106.92 62.712 ;
    END
  END est_out_aligned[25]
  PIN est_out_aligned[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 63.264 106.92 63.288 ;
    END
  END est_out_aligned[26]
  PIN est_out_aligned[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 63.456 106.92 63.48 ;
    END
  END est_out_aligned[27]
  PIN est_out_aligned[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.784 106.92 62.808 ;
    END
  END est_out_aligned[28]
  PIN est_out_aligned[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 63.168 106.92 63.192 ;
    END
  END est_out_aligned[29]
  PIN est_out_aligned[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 29.952 106.92 29.976 ;
    END
  END est_out_aligned[2]
  PIN est_out_aligned[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.592 106.92 62.616 ;
    END
  END est_out_aligned[30]
  PIN est_out_aligned[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.88 106.92 62.904 ;
    END
  END est_out_aligned[31]
  PIN est_out_aligned[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 0.96 106.92 0.984 ;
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
        RECT  106.836 1.536 106.92 1.56 ;
    END
  END est_out_aligned[5]
  PIN est_out_aligned[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.776 106.92 7.8 ;
    END
  END est_out_aligned[6]
  PIN est_out_aligned[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 0.864 106.92 0.888 ;
    END
  END est_out_aligned[7]
  PIN est_out_aligned[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.528 106.92 6.552 ;
    END
  END est_out_aligned[8]
  PIN est_out_aligned[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 1.248 106.92 1.272 ;
    END
  END est_out_aligned[9]
  PIN est_out_fold[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 8.832 106.92 8.856 ;
    END
  END est_out_fold[0]
  PIN est_out_fold[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 10.08 106.92 10.104 ;
    END
  END est_out_fold[10]
  PIN est_out_fold[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 10.944 106.92 10.968 ;
    END
  END est_out_fold[11]
  PIN est_out_fold[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12 106.92 12.024 ;
    END
  END est_out_fold[12]
  PIN est_out_fold[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 11.136 106.92 11.16 ;
    END
  END est_out_fold[13]
  PIN est_out_fold[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 12.096 106.92 12.12 ;
    END
  END est_out_fold[14]
  PIN est_out_fold[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 13.056 106.92 13.08 ;
    END
  END est_out_fold[15]
  PIN est_out_fold[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 17.088 106.92 17.112 ;
    END
  END est_out_fold[16]
  PIN est_out_fold[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 16.416 106.92 16.44 ;
    END
  END est_out_fold[17]
  PIN est_out_fold[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 17.952 106.92 17.976 ;
    END
  END est_out_fold[18]
  PIN est_out_fold[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 16.128 106.92 16.152 ;
    END
  END est_out_fold[19]
  PIN est_out_fold[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 8.064 106.92 8.088 ;
    END
  END est_out_fold[1]
  PIN est_out_fold[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 15.648 106.92 15.672 ;
    END
  END est_out_fold[20]
  PIN est_out_fold[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 16.704 106.92 16.728 ;
    END
  END est_out_fold[21]
  PIN est_out_fold[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 17.472 106.92 17.496 ;
    END
  END est_out_fold[22]
  PIN est_out_fold[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 18.624 106.92 18.648 ;
    END
  END est_out_fold[23]
  PIN est_out_fold[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 19.296 106.92 19.32 ;
    END
  END est_out_fold[24]
  PIN est_out_fold[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 19.104 106.92 19.128 ;
    END
  END est_out_fold[25]
  PIN est_out_fold[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 19.68 106.92 19.704 ;
    END
  END est_out_fold[26]
  PIN est_out_fold[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 20.16 106.92 20.184 ;
    END
  END est_out_fold[27]
  PIN est_out_fold[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 20.448 106.92 20.472 ;
    END
  END est_out_fold[28]
  PIN est_out_fold[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 20.928 106.92 20.952 ;
    END
  END est_out_fold[29]
  PIN est_out_fold[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.872 106.92 7.896 ;
    END
  END est_out_fold[2]
  PIN est_out_fold[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 21.12 106.92 21.144 ;
    END
  END est_out_fold[30]
  PIN est_out_fold[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 21.6 106.92 21.624 ;
    END
  END est_out_fold[31]
  PIN est_out_fold[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.392 106.92 7.416 ;
    END
  END est_out_fold[3]
  PIN est_out_fold[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 7.008 106.92 7.032 ;
    END
  END est_out_fold[4]
  PIN est_out_fold[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.816 106.92 6.84 ;
    END
  END est_out_fold[5]
  PIN est_out_fold[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.24 106.92 6.264 ;
    END
  END est_out_fold[6]
  PIN est_out_fold[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 8.736 106.92 8.76 ;
    END
  END est_out_fold[7]
  PIN est_out_fold[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 9.6 106.92 9.624 ;
    END
  END est_out_fold[8]
  PIN est_out_fold[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 10.176 106.92 10.2 ;
    END
  END est_out_fold[9]
  PIN est_out_own[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 48.768 106.92 48.792 ;
    END
  END est_out_own[0]
  PIN est_out_own[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 44.544 106.92 44.568 ;
    END
  END est_out_own[10]
  PIN est_out_own[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 45.216 106.92 45.24 ;
    END
  END est_out_own[11]
  PIN est_out_own[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 43.872 106.92 43.896 ;
    END
  END est_out_own[12]
  PIN est_out_own[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 43.776 106.92 43.8 ;
    END
  END est_out_own[13]
  PIN est_out_own[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 43.296 106.92 43.32 ;
    END
  END est_out_own[14]
  PIN est_out_own[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 42.816 106.92 42.84 ;
    END
  END est_out_own[15]
  PIN est_out_own[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 55.488 106.92 55.512 ;
    END
  END est_out_own[16]
  PIN est_out_own[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 56.544 106.92 56.568 ;
    END
  END est_out_own[17]
  PIN est_out_own[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 55.968 106.92 55.992 ;
    END
  END est_out_own[18]
  PIN est_out_own[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 57.408 106.92 57.432 ;
    END
  END est_out_own[19]
  PIN est_out_own[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 49.056 106.92 49.08 ;
    END
  END est_out_own[1]
  PIN est_out_own[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 56.448 106.92 56.472 ;
    END
  END est_out_own[20]
  PIN est_out_own[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 57.12 106.92 57.144 ;
    END
  END est_out_own[21]
  PIN est_out_own[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 57.696 106.92 57.72 ;
    END
  END est_out_own[22]
  PIN est_out_own[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 55.392 106.92 55.416 ;
    END
  END est_out_own[23]
  PIN est_out_own[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 54.816 106.92 54.84 ;
    END
  END est_out_own[24]
  PIN est_out_own[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 54.432 106.92 54.456 ;
    END
  END est_out_own[25]
  PIN est_out_own[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 54.336 106.92 54.36 ;
    END
  END est_out_own[26]
  PIN est_out_own[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 53.568 106.92 53.592 ;
    END
  END est_out_own[27]
  PIN est_out_own[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 53.184 106.92 53.208 ;
    END
  END est_out_own[28]
  PIN est_out_own[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 52.896 106.92 52.92 ;
    END
  END est_out_own[29]
  PIN est_out_own[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 48.096 106.92 48.12 ;
    END
  END est_out_own[2]
  PIN est_out_own[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 52.512 106.92 52.536 ;
    END
  END est_out_own[30]
  PIN est_out_own[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 51.744 106.92 51.768 ;
    END
  END est_out_own[31]
  PIN est_out_own[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 48 106.92 48.024 ;
    END
  END est_out_own[3]
  PIN est_out_own[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.04 106.92 47.064 ;
    END
  END est_out_own[4]
  PIN est_out_own[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.656 106.92 46.68 ;
    END
  END est_out_own[5]
  PIN est_out_own[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 47.232 106.92 47.256 ;
    END
  END est_out_own[6]
  PIN est_out_own[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 46.272 106.92 46.296 ;
    END
  END est_out_own[7]
  PIN est_out_own[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 45.408 106.92 45.432 ;
    END
  END est_out_own[8]
  PIN est_out_own[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 44.736 106.92 44.76 ;
    END
  END est_out_own[9]
  PIN est_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 32.064 106.92 32.088 ;
    END
  END est_out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 15.744 106.92 15.768 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 34.464 106.92 34.488 ;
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
        RECT  106.836 62.4 106.92 62.424 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 62.496 106.92 62.52 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 59.52 106.92 59.544 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 60.192 106.92 60.216 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 6.048 106.92 6.072 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  106.836 5.952 106.92 5.976 ;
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
     RECT  0 0 106.92 64.26 ;
    LAYER LVTP ;
     RECT  0 0 106.92 64.26 ;
    LAYER RVTN ;
     RECT  0 0 106.92 64.26 ;
    LAYER RVTP ;
     RECT  0 0 106.92 64.26 ;
    LAYER SLVTN ;
     RECT  0 0 106.92 64.26 ;
    LAYER SLVTP ;
     RECT  0 0 106.92 64.26 ;
    LAYER M1 ;
     RECT  0 0 106.92 64.26 ;
    LAYER M2 ;
     RECT  0 0 106.92 64.26 ;
    LAYER M3 ;
     RECT  0 0 106.92 64.26 ;
    LAYER M4 ;
     RECT  0 0 106.92 64.26 ;
    LAYER M5 ;
     RECT  0 0 106.92 64.26 ;
    LAYER M6 ;
     RECT  0 0 106.92 64.26 ;
  END
END band_slice
END LIBRARY
