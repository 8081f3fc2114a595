VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qrl_slice
  FOREIGN qrl_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 156.546 BY 106.11 ;
  PIN arr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 59.664 156.546 59.688 ;
    END
  END arr_data[0]
  PIN arr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 65.424 156.546 65.448 ;
    END
  END arr_data[10]
  PIN arr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 66 156.546 66.024 ;
    END
  END arr_data[11]
  PIN arr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 66.576 156.546 66.6 ;
    END
  END arr_data[12]
  PIN arr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 67.152 156.546 67.176 ;
    END
  END arr_data[13]
  PIN arr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 67.728 156.546 67.752 ;
    END
  END arr_data[14]
  PIN arr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 68.304 156.546 68.328 ;
    END
  END arr_data[15]
  PIN arr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 68.88 156.546 68.904 ;
    END
  END arr_data[16]
  PIN arr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 69.456 156.546 69.48 ;
    END
  END arr_data[17]
  PIN arr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 70.032 156.546 70.056 ;
    END
  END arr_data[18]
  PIN arr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 70.608 156.546 70.632 ;
    END
  END arr_data[19]
  PIN arr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 60.24 156.546 60.264 ;
    END
  END arr_data[1]
  PIN arr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 71.184 156.546 71.208 ;
    END
  END arr_data[20]
  PIN arr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 71.76 156.546 71.784 ;
    END
  END arr_data[21]
  PIN arr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 72.336 156.546 72.36 ;
    END
  END arr_data[22]
  PIN arr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 72.912 156.546 72.936 ;
    END
  END arr_data[23]
  PIN arr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 73.488 156.546 73.512 ;
    END
  END arr_data[24]
  PIN arr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 74.064 156.546 74.088 ;
    END
  END arr_data[25]
  PIN arr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 74.64 156.546 74.664 ;
    END
  END arr_data[26]
  PIN arr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 75.216 156.546 75.24 ;
    END
  END arr_data[27]
  PIN arr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 75.792 156.546 75.816 ;
    END
  END arr_data[28]
  PIN arr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 76.368 156.546 76.392 ;
    END
  END arr_data[29]
  PIN arr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 60.816 156.546 60.84 ;
    END
  END arr_data[2]
  PIN arr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 76.944 156.546 76.968 ;
    END
  END arr_data[30]
  PIN arr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 77.52 156.546 77.544 ;
    END
  END arr_data[31]
  PIN arr_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 78.096 156.546 78.12 ;
    END
  END arr_data[32]
  PIN arr_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 78.672 156.546 78.696 ;
    END
  END arr_data[33]
  PIN arr_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 79.248 156.546 79.272 ;
    END
  END arr_data[34]
  PIN arr_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 79.824 156.546 79.848 ;
    END
  END arr_data[35]
  PIN arr_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 80.4 156.546 80.424 ;
    END
  END arr_data[36]
  PIN arr_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 80.976 156.546 81 ;
    END
  END arr_data[37]
  PIN arr_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 81.552 156.546 81.576 ;
    END
  END arr_data[38]
  PIN arr_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 82.128 156.546 82.152 ;
    END
  END arr_data[39]
  PIN arr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 61.392 156.546 61.416 ;
    END
  END arr_data[3]
  PIN arr_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 82.704 156.546 82.728 ;
    END
  END arr_data[40]
  PIN arr_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 83.28 156.546 83.304 ;
    END
  END arr_data[41]
  PIN arr_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 83.856 156.546 83.88 ;
    END
  END arr_data[42]
  PIN arr_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 84.432 156.546 84.456 ;
    END
  END arr_data[43]
  PIN arr_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 85.008 156.546 85.032 ;
    END
  END arr_data[44]
  PIN arr_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 85.584 156.546 85.608 ;
    END
  END arr_data[45]
  PIN arr_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 86.16 156.546 86.184 ;
    END
  END arr_data[46]
  PIN arr_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 86.736 156.546 86.76 ;
    END
  END arr_data[47]
  PIN arr_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 87.312 156.546 87.336 ;
    END
  END arr_data[48]
  PIN arr_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 87.888 156.546 87.912 ;
    END
  END arr_data[49]
  PIN arr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 61.968 156.546 61.992 ;
    END
  END arr_data[4]
  PIN arr_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 88.464 156.546 88.488 ;
    END
  END arr_data[50]
  PIN arr_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 89.04 156.546 89.064 ;
    END
  END arr_data[51]
  PIN arr_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 89.616 156.546 89.64 ;
    END
  END arr_data[52]
  PIN arr_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 90.192 156.546 90.216 ;
    END
  END arr_data[53]
  PIN arr_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 90.768 156.546 90.792 ;
    END
  END arr_data[54]
  PIN arr_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 91.344 156.546 91.368 ;
    END
  END arr_data[55]
  PIN arr_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 91.92 156.546 91.944 ;
    END
  END arr_data[56]
  PIN arr_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 92.496 156.546 92.52 ;
    END
  END arr_data[57]
  PIN arr_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 93.072 156.546 93.096 ;
    END
  END arr_data[58]
  PIN arr_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 93.648 156.546 93.672 ;
    END
  END arr_data[59]
  PIN arr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 62.544 156.546 62.568 ;
    END
  END arr_data[5]
  PIN arr_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 94.224 156.546 94.248 ;
    END
  END arr_data[60]
  PIN arr_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 94.8 156.546 94.824 ;
    END
  END arr_data[61]
  PIN arr_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 95.376 156.546 95.4 ;
    END
  END arr_data[62]
  PIN arr_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 95.952 156.546 95.976 ;
    END
  END arr_data[63]
  PIN arr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 63.12 156.546 63.144 ;
    END
  END arr_data[6]
  PIN arr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 63.696 156.546 63.72 ;
    END
  END arr_data[7]
  PIN arr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 64.272 156.546 64.296 ;
    END
  END arr_data[8]
  PIN arr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 64.848 156.546 64.872 ;
    END
  END arr_data[9]
  PIN arr_held
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 103.44 156.546 103.464 ;
    END
  END arr_held
  PIN arr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 59.088 156.546 59.112 ;
    END
  END arr_ready
  PIN arr_release[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 96.528 156.546 96.552 ;
    END
  END arr_release[0]
  PIN arr_release[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 102.288 156.546 102.312 ;
    END
  END arr_release[10]
  PIN arr_release[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 102.864 156.546 102.888 ;
    END
  END arr_release[11]
  PIN arr_release[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 97.104 156.546 97.128 ;
    END
  END arr_release[1]
  PIN arr_release[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 97.68 156.546 97.704 ;
    END
  END arr_release[2]
  PIN arr_release[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 98.256 156.546 98.28 ;
    END
  END arr_release[3]
  PIN arr_release[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 98.832 156.546 98.856 ;
    END
  END arr_release[4]
  PIN arr_release[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 99.408 156.546 99.432 ;
    END
  END arr_release[5]
  PIN arr_release[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 99.984 156.546 100.008 ;
    END
  END arr_release[6]
  PIN arr_release[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 100.56 156.546 100.584 ;
    END
  END arr_release[7]
  PIN arr_release[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 101.136 156.546 101.16 ;
    END
  END arr_release[8]
  PIN arr_release[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 101.712 156.546 101.736 ;
    END
  END arr_release[9]
  PIN arr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 104.016 156.546 104.04 ;
    END
  END arr_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 9.552 156.546 9.576 ;
    END
  END clk
  PIN rel_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 21.072 156.546 21.096 ;
    END
  END rel_data[0]
  PIN rel_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 26.832 156.546 26.856 ;
    END
  END rel_data[10]
  PIN rel_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 27.408 156.546 27.432 ;
    END
  END rel_data[11]
  PIN rel_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 27.984 156.546 28.008 ;
    END
  END rel_data[12]
  PIN rel_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 28.56 156.546 28.584 ;
    END
  END rel_data[13]
  PIN rel_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 29.136 156.546 29.16 ;
    END
  END rel_data[14]
  PIN rel_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 29.712 156.546 29.736 ;
    END
  END rel_data[15]
  PIN rel_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 30.288 156.546 30.312 ;
    END
  END rel_data[16]
  PIN rel_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 30.864 156.546 30.888 ;
    END
  END rel_data[17]
  PIN rel_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 31.44 156.546 31.464 ;
    END
  END rel_data[18]
  PIN rel_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 32.016 156.546 32.04 ;
    END
  END rel_data[19]
  PIN rel_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 21.648 156.546 21.672 ;
    END
  END rel_data[1]
  PIN rel_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 32.592 156.546 32.616 ;
    END
  END rel_data[20]
  PIN rel_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 33.168 156.546 33.192 ;
    END
  END rel_data[21]
  PIN rel_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 33.744 156.546 33.768 ;
    END
  END rel_data[22]
  PIN rel_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 34.32 156.546 34.344 ;
    END
  END rel_data[23]
  PIN rel_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 34.896 156.546 34.92 ;
    END
  END rel_data[24]
  PIN rel_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 35.472 156.546 35.496 ;
    END
  END rel_data[25]
  PIN rel_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 36.048 156.546 36.072 ;
    END
  END rel_data[26]
  PIN rel_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 36.624 156.546 36.648 ;
    END
  END rel_data[27]
  PIN rel_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 37.2 156.546 37.224 ;
    END
  END rel_data[28]
  PIN rel_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 37.776 156.546 37.8 ;
    END
  END rel_data[29]
  PIN rel_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 22.224 156.546 22.248 ;
    END
  END rel_data[2]
  PIN rel_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 38.352 156.546 38.376 ;
    END
  END rel_data[30]
  PIN rel_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 38.928 156.546 38.952 ;
    END
  END rel_data[31]
  PIN rel_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 39.504 156.546 39.528 ;
    END
  END rel_data[32]
  PIN rel_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 40.08 156.546 40.104 ;
    END
  END rel_data[33]
  PIN rel_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 40.656 156.546 40.68 ;
    END
  END rel_data[34]
  PIN rel_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 41.232 156.546 41.256 ;
    END
  END rel_data[35]
  PIN rel_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 41.808 156.546 41.832 ;
    END
  END rel_data[36]
  PIN rel_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 42.384 156.546 42.408 ;
    END
  END rel_data[37]
  PIN rel_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 42.96 156.546 42.984 ;
    END
  END rel_data[38]
  PIN rel_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 43.536 156.546 43.56 ;
    END
  END rel_data[39]
  PIN rel_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 22.8 156.546 22.824 ;
    END
  END rel_data[3]
  PIN rel_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 44.112 156.546 44.136 ;
    END
  END rel_data[40]
  PIN rel_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 44.688 156.546 44.712 ;
    END
  END rel_data[41]
  PIN rel_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 45.264 156.546 45.288 ;
    END
  END rel_data[42]
  PIN rel_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 45.84 156.546 45.864 ;
    END
  END rel_data[43]
  PIN rel_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 46.416 156.546 46.44 ;
    END
  END rel_data[44]
  PIN rel_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 46.992 156.546 47.016 ;
    END
  END rel_data[45]
  PIN rel_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 47.568 156.546 47.592 ;
    END
  END rel_data[46]
  PIN rel_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 48.144 156.546 48.168 ;
    END
  END rel_data[47]
  PIN rel_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 48.72 156.546 48.744 ;
    END
  END rel_data[48]
  PIN rel_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 49.296 156.546 49.32 ;
    END
  END rel_data[49]
  PIN rel_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 23.376 156.546 23.4 ;
    END
  END rel_data[4]
  PIN rel_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 49.872 156.546 49.896 ;
    END
  END rel_data[50]
  PIN rel_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 50.448 156.546 50.472 ;
    END
  END rel_data[51]
  PIN rel_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 51.024 156.546 51.048 ;
    END
  END rel_data[52]
  PIN rel_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 51.6 156.546 51.624 ;
    END
  END rel_data[53]
  PIN rel_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 52.176 156.546 52.2 ;
    END
  END rel_data[54]
  PIN rel_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 52.752 156.546 52.776 ;
    END
  END rel_data[55]
  PIN rel_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 53.328 156.546 53.352 ;
    END
  END rel_data[56]
  PIN rel_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 53.904 156.546 53.928 ;
    END
  END rel_data[57]
  PIN rel_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 54.48 156.546 54.504 ;
    END
  END rel_data[58]
  PIN rel_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 55.056 156.546 55.08 ;
    END
  END rel_data[59]
  PIN rel_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 23.952 156.546 23.976 ;
    END
  END rel_data[5]
  PIN rel_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 55.632 156.546 55.656 ;
    END
  END rel_data[60]
  PIN rel_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 56.208 156.546 56.232 ;
    END
  END rel_data[61]
  PIN rel_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 56.784 156.546 56.808 ;
    END
  END rel_data[62]
  PIN rel_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 57.36 156.546 57.384 ;
    END
  END rel_data[63]
  PIN rel_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 24.528 156.546 24.552 ;
    END
  END rel_data[6]
  PIN rel_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 25.104 156.546 25.128 ;
    END
  END rel_data[7]
  PIN rel_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 25.68 156.546 25.704 ;
    END
  END rel_data[8]
  PIN rel_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 26.256 156.546 26.28 ;
    END
  END rel_data[9]
  PIN rel_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 58.512 156.546 58.536 ;
    END
  END rel_ready
  PIN rel_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 57.936 156.546 57.96 ;
    END
  END rel_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 10.128 156.546 10.152 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 13.008 156.546 13.032 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 11.856 156.546 11.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 12.432 156.546 12.456 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 10.704 156.546 10.728 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 11.28 156.546 11.304 ;
    END
  END scan_out[1]
  PIN time_now[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 13.584 156.546 13.608 ;
    END
  END time_now[0]
  PIN time_now[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 19.344 156.546 19.368 ;
    END
  END time_now[10]
  PIN time_now[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 19.92 156.546 19.944 ;
    END
  END time_now[11]
  PIN time_now[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 14.16 156.546 14.184 ;
    END
  END time_now[1]
  PIN time_now[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 14.736 156.546 14.76 ;
    END
  END time_now[2]
  PIN time_now[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 15.312 156.546 15.336 ;
    END
  END time_now[3]
  PIN time_now[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 15.888 156.546 15.912 ;
    END
  END time_now[4]
  PIN time_now[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 16.464 156.546 16.488 ;
    END
  END time_now[5]
  PIN time_now[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 17.04 156.546 17.064 ;
    END
  END time_now[6]
  PIN time_now[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 17.616 156.546 17.64 ;
    END
  END time_now[7]
  PIN time_now[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 18.192 156.546 18.216 ;
    END
  END time_now[8]
  PIN time_now[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 18.768 156.546 18.792 ;
    END
  END time_now[9]
  PIN time_tick
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  156.346 20.496 156.546 20.52 ;
    END
  END time_tick
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  152.52 1.057 152.64 105.039 ;
        RECT  147.12 1.057 147.24 105.039 ;
        RECT  141.72 1.057 141.84 105.039 ;
        RECT  136.32 1.057 136.44 105.039 ;
        RECT  130.92 1.057 131.04 105.039 ;
        RECT  125.52 1.057 125.64 105.039 ;
        RECT  120.12 1.057 120.24 105.039 ;
        RECT  114.72 1.057 114.84 105.039 ;
        RECT  109.32 1.057 109.44 105.039 ;
        RECT  103.92 1.057 104.04 105.039 ;
        RECT  98.52 1.071 98.64 105.039 ;
        RECT  93.12 1.071 93.24 105.039 ;
        RECT  87.72 1.057 87.84 105.039 ;
        RECT  82.32 1.057 82.44 105.039 ;
        RECT  76.92 1.071 77.04 105.039 ;
        RECT  71.52 1.071 71.64 105.039 ;
        RECT  66.12 1.057 66.24 105.039 ;
        RECT  60.72 1.057 60.84 105.039 ;
        RECT  55.32 1.057 55.44 105.039 ;
        RECT  49.92 1.071 50.04 105.039 ;
        RECT  44.52 1.071 44.64 105.039 ;
        RECT  39.12 1.071 39.24 105.039 ;
        RECT  33.72 1.071 33.84 105.039 ;
        RECT  28.32 1.057 28.44 105.039 ;
        RECT  22.92 1.057 23.04 105.039 ;
        RECT  17.52 1.071 17.64 105.039 ;
        RECT  12.12 1.071 12.24 105.039 ;
        RECT  6.72 1.071 6.84 105.039 ;
        RECT  1.32 1.071 1.44 105.039 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  152.712 1.071 152.832 105.053 ;
        RECT  147.312 1.071 147.432 105.053 ;
        RECT  141.912 1.071 142.032 105.053 ;
        RECT  136.512 1.071 136.632 105.053 ;
        RECT  131.112 1.071 131.232 105.053 ;
        RECT  125.712 1.071 125.832 105.053 ;
        RECT  120.312 1.071 120.432 105.053 ;
        RECT  114.912 1.071 115.032 105.053 ;
        RECT  109.512 1.071 109.632 105.053 ;
        RECT  104.112 1.071 104.232 105.053 ;
        RECT  98.712 1.071 98.832 105.039 ;
        RECT  93.312 1.071 93.432 105.039 ;
        RECT  87.912 1.071 88.032 105.053 ;
        RECT  82.512 1.071 82.632 105.053 ;
        RECT  77.112 1.071 77.232 105.039 ;
        RECT  71.712 1.071 71.832 105.039 ;
        RECT  66.312 1.071 66.432 105.053 ;
        RECT  60.912 1.071 61.032 105.053 ;
        RECT  55.512 1.071 55.632 105.053 ;
        RECT  50.112 1.071 50.232 105.039 ;
        RECT  44.712 1.071 44.832 105.039 ;
        RECT  39.312 1.071 39.432 105.039 ;
        RECT  33.912 1.071 34.032 105.039 ;
        RECT  28.512 1.071 28.632 105.053 ;
        RECT  23.112 1.071 23.232 105.053 ;
        RECT  17.712 1.071 17.832 105.039 ;
        RECT  12.312 1.071 12.432 105.039 ;
        RECT  6.912 1.071 7.032 105.039 ;
        RECT  1.512 1.071 1.632 105.039 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER LVTP ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER SLVTN ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER SLVTP ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER M1 ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER M2 ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER M3 ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER M4 ;
     RECT  1.08 0.043 156.546 105.854 ;
    LAYER M5 ;
     RECT  1.08 0.043 156.546 105.854 ;
  END
END qrl_slice
END LIBRARY
