# written by flow/lib/abstract_lef.tcl (make views-slice) from the routed slice
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qrl_slice
  FOREIGN qrl_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 160.11 BY 108.54 ;
  SYMMETRY X Y ;
  PIN arr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 58.368 160.11 58.392 ;
    END
  END arr_data[0]
  PIN arr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 64.608 160.11 64.632 ;
    END
  END arr_data[10]
  PIN arr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 65.232 160.11 65.256 ;
    END
  END arr_data[11]
  PIN arr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 65.856 160.11 65.88 ;
    END
  END arr_data[12]
  PIN arr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 66.48 160.11 66.504 ;
    END
  END arr_data[13]
  PIN arr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 67.104 160.11 67.128 ;
    END
  END arr_data[14]
  PIN arr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 67.728 160.11 67.752 ;
    END
  END arr_data[15]
  PIN arr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 68.352 160.11 68.376 ;
    END
  END arr_data[16]
  PIN arr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 68.976 160.11 69 ;
    END
  END arr_data[17]
  PIN arr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 69.6 160.11 69.624 ;
    END
  END arr_data[18]
  PIN arr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 70.224 160.11 70.248 ;
    END
  END arr_data[19]
  PIN arr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 58.992 160.11 59.016 ;
    END
  END arr_data[1]
  PIN arr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 70.848 160.11 70.872 ;
    END
  END arr_data[20]
  PIN arr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 71.472 160.11 71.496 ;
    END
  END arr_data[21]
  PIN arr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 72.096 160.11 72.12 ;
    END
  END arr_data[22]
  PIN arr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 72.72 160.11 72.744 ;
    END
  END arr_data[23]
  PIN arr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 73.344 160.11 73.368 ;
    END
  END arr_data[24]
  PIN arr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 73.968 160.11 73.992 ;
    END
  END arr_data[25]
  PIN arr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 74.592 160.11 74.616 ;
    END
  END arr_data[26]
  PIN arr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 75.216 160.11 75.24 ;
    END
  END arr_data[27]
  PIN arr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 75.84 160.11 75.864 ;
    END
  END arr_data[28]
  PIN arr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 76.464 160.11 76.488 ;
    END
  END arr_data[29]
  PIN arr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 59.616 160.11 59.64 ;
    END
  END arr_data[2]
  PIN arr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 77.088 160.11 77.112 ;
    END
  END arr_data[30]
  PIN arr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 77.712 160.11 77.736 ;
    END
  END arr_data[31]
  PIN arr_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 78.336 160.11 78.36 ;
    END
  END arr_data[32]
  PIN arr_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 78.96 160.11 78.984 ;
    END
  END arr_data[33]
  PIN arr_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 79.584 160.11 79.608 ;
    END
  END arr_data[34]
  PIN arr_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 80.208 160.11 80.232 ;
    END
  END arr_data[35]
  PIN arr_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 80.832 160.11 80.856 ;
    END
  END arr_data[36]
  PIN arr_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 81.456 160.11 81.48 ;
    END
  END arr_data[37]
  PIN arr_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 82.08 160.11 82.104 ;
    END
  END arr_data[38]
  PIN arr_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 82.704 160.11 82.728 ;
    END
  END arr_data[39]
  PIN arr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 60.24 160.11 60.264 ;
    END
  END arr_data[3]
  PIN arr_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 83.328 160.11 83.352 ;
    END
  END arr_data[40]
  PIN arr_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 83.952 160.11 83.976 ;
    END
  END arr_data[41]
  PIN arr_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 84.576 160.11 84.6 ;
    END
  END arr_data[42]
  PIN arr_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 85.2 160.11 85.224 ;
    END
  END arr_data[43]
  PIN arr_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 85.824 160.11 85.848 ;
    END
  END arr_data[44]
  PIN arr_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 86.448 160.11 86.472 ;
    END
  END arr_data[45]
  PIN arr_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 87.072 160.11 87.096 ;
    END
  END arr_data[46]
  PIN arr_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 87.696 160.11 87.72 ;
    END
  END arr_data[47]
  PIN arr_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 88.32 160.11 88.344 ;
    END
  END arr_data[48]
  PIN arr_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 88.944 160.11 88.968 ;
    END
  END arr_data[49]
  PIN arr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 60.864 160.11 60.888 ;
    END
  END arr_data[4]
  PIN arr_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 89.568 160.11 89.592 ;
    END
  END arr_data[50]
  PIN arr_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 90.192 160.11 90.216 ;
    END
  END arr_data[51]
  PIN arr_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 90.816 160.11 90.84 ;
    END
  END arr_data[52]
  PIN arr_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 91.44 160.11 91.464 ;
    END
  END arr_data[53]
  PIN arr_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 92.064 160.11 92.088 ;
    END
  END arr_data[54]
  PIN arr_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 92.688 160.11 92.712 ;
    END
  END arr_data[55]
  PIN arr_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 93.312 160.11 93.336 ;
    END
  END arr_data[56]
  PIN arr_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 93.936 160.11 93.96 ;
    END
  END arr_data[57]
  PIN arr_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 94.56 160.11 94.584 ;
    END
  END arr_data[58]
  PIN arr_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 95.184 160.11 95.208 ;
    END
  END arr_data[59]
  PIN arr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 61.488 160.11 61.512 ;
    END
  END arr_data[5]
  PIN arr_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 95.808 160.11 95.832 ;
    END
  END arr_data[60]
  PIN arr_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 96.432 160.11 96.456 ;
    END
  END arr_data[61]
  PIN arr_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 97.056 160.11 97.08 ;
    END
  END arr_data[62]
  PIN arr_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 97.68 160.11 97.704 ;
    END
  END arr_data[63]
  PIN arr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 62.112 160.11 62.136 ;
    END
  END arr_data[6]
  PIN arr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 62.736 160.11 62.76 ;
    END
  END arr_data[7]
  PIN arr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 63.36 160.11 63.384 ;
    END
  END arr_data[8]
  PIN arr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 63.984 160.11 64.008 ;
    END
  END arr_data[9]
  PIN arr_held
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 105.792 160.11 105.816 ;
    END
  END arr_held
  PIN arr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 57.744 160.11 57.768 ;
    END
  END arr_ready
  PIN arr_release[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 98.304 160.11 98.328 ;
    END
  END arr_release[0]
  PIN arr_release[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 104.544 160.11 104.568 ;
    END
  END arr_release[10]
  PIN arr_release[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 105.168 160.11 105.192 ;
    END
  END arr_release[11]
  PIN arr_release[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 98.928 160.11 98.952 ;
    END
  END arr_release[1]
  PIN arr_release[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 99.552 160.11 99.576 ;
    END
  END arr_release[2]
  PIN arr_release[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 100.176 160.11 100.2 ;
    END
  END arr_release[3]
  PIN arr_release[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 100.8 160.11 100.824 ;
    END
  END arr_release[4]
  PIN arr_release[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 101.424 160.11 101.448 ;
    END
  END arr_release[5]
  PIN arr_release[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 102.048 160.11 102.072 ;
    END
  END arr_release[6]
  PIN arr_release[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 102.672 160.11 102.696 ;
    END
  END arr_release[7]
  PIN arr_release[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 103.296 160.11 103.32 ;
    END
  END arr_release[8]
  PIN arr_release[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 103.92 160.11 103.944 ;
    END
  END arr_release[9]
  PIN arr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 106.416 160.11 106.44 ;
    END
  END arr_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 4.08 160.11 4.104 ;
    END
  END clk
  PIN rel_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 16.56 160.11 16.584 ;
    END
  END rel_data[0]
  PIN rel_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 22.8 160.11 22.824 ;
    END
  END rel_data[10]
  PIN rel_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 23.424 160.11 23.448 ;
    END
  END rel_data[11]
  PIN rel_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 24.048 160.11 24.072 ;
    END
  END rel_data[12]
  PIN rel_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 24.672 160.11 24.696 ;
    END
  END rel_data[13]
  PIN rel_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 25.296 160.11 25.32 ;
    END
  END rel_data[14]
  PIN rel_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 25.92 160.11 25.944 ;
    END
  END rel_data[15]
  PIN rel_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 26.544 160.11 26.568 ;
    END
  END rel_data[16]
  PIN rel_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 27.168 160.11 27.192 ;
    END
  END rel_data[17]
  PIN rel_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 27.792 160.11 27.816 ;
    END
  END rel_data[18]
  PIN rel_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 28.416 160.11 28.44 ;
    END
  END rel_data[19]
  PIN rel_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 17.184 160.11 17.208 ;
    END
  END rel_data[1]
  PIN rel_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 29.04 160.11 29.064 ;
    END
  END rel_data[20]
  PIN rel_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 29.664 160.11 29.688 ;
    END
  END rel_data[21]
  PIN rel_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 30.288 160.11 30.312 ;
    END
  END rel_data[22]
  PIN rel_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 30.912 160.11 30.936 ;
    END
  END rel_data[23]
  PIN rel_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 31.536 160.11 31.56 ;
    END
  END rel_data[24]
  PIN rel_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 32.16 160.11 32.184 ;
    END
  END rel_data[25]
  PIN rel_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 32.784 160.11 32.808 ;
    END
  END rel_data[26]
  PIN rel_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 33.408 160.11 33.432 ;
    END
  END rel_data[27]
  PIN rel_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 34.032 160.11 34.056 ;
    END
  END rel_data[28]
  PIN rel_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 34.656 160.11 34.68 ;
    END
  END rel_data[29]
  PIN rel_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 17.808 160.11 17.832 ;
    END
  END rel_data[2]
  PIN rel_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 35.28 160.11 35.304 ;
    END
  END rel_data[30]
  PIN rel_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 35.904 160.11 35.928 ;
    END
  END rel_data[31]
  PIN rel_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 36.528 160.11 36.552 ;
    END
  END rel_data[32]
  PIN rel_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 37.152 160.11 37.176 ;
    END
  END rel_data[33]
  PIN rel_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 37.776 160.11 37.8 ;
    END
  END rel_data[34]
  PIN rel_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 38.4 160.11 38.424 ;
    END
  END rel_data[35]
  PIN rel_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 39.024 160.11 39.048 ;
    END
  END rel_data[36]
  PIN rel_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 39.648 160.11 39.672 ;
    END
  END rel_data[37]
  PIN rel_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 40.272 160.11 40.296 ;
    END
  END rel_data[38]
  PIN rel_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 40.896 160.11 40.92 ;
    END
  END rel_data[39]
  PIN rel_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 18.432 160.11 18.456 ;
    END
  END rel_data[3]
  PIN rel_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 41.52 160.11 41.544 ;
    END
  END rel_data[40]
  PIN rel_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 42.144 160.11 42.168 ;
    END
  END rel_data[41]
  PIN rel_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 42.768 160.11 42.792 ;
    END
  END rel_data[42]
  PIN rel_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 43.392 160.11 43.416 ;
    END
  END rel_data[43]
  PIN rel_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 44.016 160.11 44.04 ;
    END
  END rel_data[44]
  PIN rel_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 44.64 160.11 44.664 ;
    END
  END rel_data[45]
  PIN rel_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 45.264 160.11 45.288 ;
    END
  END rel_data[46]
  PIN rel_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 45.888 160.11 45.912 ;
    END
  END rel_data[47]
  PIN rel_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 46.512 160.11 46.536 ;
    END
  END rel_data[48]
  PIN rel_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 47.136 160.11 47.16 ;
    END
  END rel_data[49]
  PIN rel_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 19.056 160.11 19.08 ;
    END
  END rel_data[4]
  PIN rel_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 47.76 160.11 47.784 ;
    END
  END rel_data[50]
  PIN rel_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 48.384 160.11 48.408 ;
    END
  END rel_data[51]
  PIN rel_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 49.008 160.11 49.032 ;
    END
  END rel_data[52]
  PIN rel_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 49.632 160.11 49.656 ;
    END
  END rel_data[53]
  PIN rel_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 50.256 160.11 50.28 ;
    END
  END rel_data[54]
  PIN rel_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 50.88 160.11 50.904 ;
    END
  END rel_data[55]
  PIN rel_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 51.504 160.11 51.528 ;
    END
  END rel_data[56]
  PIN rel_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 52.128 160.11 52.152 ;
    END
  END rel_data[57]
  PIN rel_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 52.752 160.11 52.776 ;
    END
  END rel_data[58]
  PIN rel_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 53.376 160.11 53.4 ;
    END
  END rel_data[59]
  PIN rel_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 19.68 160.11 19.704 ;
    END
  END rel_data[5]
  PIN rel_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 54 160.11 54.024 ;
    END
  END rel_data[60]
  PIN rel_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 54.624 160.11 54.648 ;
    END
  END rel_data[61]
  PIN rel_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 55.248 160.11 55.272 ;
    END
  END rel_data[62]
  PIN rel_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 55.872 160.11 55.896 ;
    END
  END rel_data[63]
  PIN rel_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 20.304 160.11 20.328 ;
    END
  END rel_data[6]
  PIN rel_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 20.928 160.11 20.952 ;
    END
  END rel_data[7]
  PIN rel_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 21.552 160.11 21.576 ;
    END
  END rel_data[8]
  PIN rel_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 22.176 160.11 22.2 ;
    END
  END rel_data[9]
  PIN rel_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 57.12 160.11 57.144 ;
    END
  END rel_ready
  PIN rel_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 56.496 160.11 56.52 ;
    END
  END rel_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 4.704 160.11 4.728 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 7.824 160.11 7.848 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 6.576 160.11 6.6 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 7.2 160.11 7.224 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 5.328 160.11 5.352 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 5.952 160.11 5.976 ;
    END
  END scan_out[1]
  PIN time_now[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 8.448 160.11 8.472 ;
    END
  END time_now[0]
  PIN time_now[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 14.688 160.11 14.712 ;
    END
  END time_now[10]
  PIN time_now[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 15.312 160.11 15.336 ;
    END
  END time_now[11]
  PIN time_now[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 9.072 160.11 9.096 ;
    END
  END time_now[1]
  PIN time_now[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 9.696 160.11 9.72 ;
    END
  END time_now[2]
  PIN time_now[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 10.32 160.11 10.344 ;
    END
  END time_now[3]
  PIN time_now[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 10.944 160.11 10.968 ;
    END
  END time_now[4]
  PIN time_now[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 11.568 160.11 11.592 ;
    END
  END time_now[5]
  PIN time_now[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 12.192 160.11 12.216 ;
    END
  END time_now[6]
  PIN time_now[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 12.816 160.11 12.84 ;
    END
  END time_now[7]
  PIN time_now[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 13.44 160.11 13.464 ;
    END
  END time_now[8]
  PIN time_now[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 14.064 160.11 14.088 ;
    END
  END time_now[9]
  PIN time_tick
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  159.91 15.936 160.11 15.96 ;
    END
  END time_tick
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  104.784 1.057 104.808 1.643 ;
        RECT  24.768 106.897 24.792 107.483 ;
        RECT  104.784 106.897 104.808 107.483 ;
        RECT  24.768 1.057 24.792 1.643 ;
        RECT  92.186 1.102 92.306 107.438 ;
        RECT  157.92 1.102 158.04 107.438 ;
        RECT  152.52 1.102 152.64 107.438 ;
        RECT  147.12 1.102 147.24 107.438 ;
        RECT  141.72 1.102 141.84 107.438 ;
        RECT  136.32 1.102 136.44 107.438 ;
        RECT  130.92 1.102 131.04 107.438 ;
        RECT  125.52 1.102 125.64 107.438 ;
        RECT  120.12 1.102 120.24 107.438 ;
        RECT  114.72 1.102 114.84 107.438 ;
        RECT  109.32 1.102 109.44 107.438 ;
        RECT  103.92 1.102 104.04 107.438 ;
        RECT  98.52 1.102 98.64 107.438 ;
        RECT  93.12 1.102 93.24 107.438 ;
        RECT  87.72 1.102 87.84 107.438 ;
        RECT  82.32 1.102 82.44 107.438 ;
        RECT  76.92 1.102 77.04 107.438 ;
        RECT  71.52 1.102 71.64 107.438 ;
        RECT  66.12 1.102 66.24 107.438 ;
        RECT  60.72 1.102 60.84 107.438 ;
        RECT  55.32 1.102 55.44 107.438 ;
        RECT  49.92 1.102 50.04 107.438 ;
        RECT  44.52 1.102 44.64 107.438 ;
        RECT  39.12 1.102 39.24 107.438 ;
        RECT  33.72 1.102 33.84 107.438 ;
        RECT  28.32 1.102 28.44 107.438 ;
        RECT  22.92 1.102 23.04 107.438 ;
        RECT  17.52 1.102 17.64 107.438 ;
        RECT  12.12 1.102 12.24 107.438 ;
        RECT  6.72 1.102 6.84 107.438 ;
        RECT  1.32 1.102 1.44 107.438 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  92.378 1.102 92.498 107.438 ;
        RECT  82.848 1.102 82.968 107.438 ;
        RECT  158.112 1.102 158.232 107.438 ;
        RECT  152.712 1.102 152.832 107.438 ;
        RECT  147.312 1.102 147.432 107.438 ;
        RECT  141.912 1.102 142.032 107.438 ;
        RECT  136.512 1.102 136.632 107.438 ;
        RECT  131.112 1.102 131.232 107.438 ;
        RECT  125.712 1.102 125.832 107.438 ;
        RECT  120.312 1.102 120.432 107.438 ;
        RECT  114.912 1.102 115.032 107.438 ;
        RECT  109.512 1.102 109.632 107.438 ;
        RECT  104.112 1.102 104.232 107.438 ;
        RECT  98.712 1.102 98.832 107.438 ;
        RECT  93.312 1.102 93.432 107.438 ;
        RECT  87.912 1.102 88.032 107.438 ;
        RECT  82.512 1.102 82.632 107.438 ;
        RECT  77.112 1.102 77.232 107.438 ;
        RECT  71.712 1.102 71.832 107.438 ;
        RECT  66.312 1.102 66.432 107.438 ;
        RECT  60.912 1.102 61.032 107.438 ;
        RECT  55.512 1.102 55.632 107.438 ;
        RECT  50.112 1.102 50.232 107.438 ;
        RECT  44.712 1.102 44.832 107.438 ;
        RECT  39.312 1.102 39.432 107.438 ;
        RECT  33.912 1.102 34.032 107.438 ;
        RECT  28.512 1.102 28.632 107.438 ;
        RECT  23.112 1.102 23.232 107.438 ;
        RECT  17.712 1.102 17.832 107.438 ;
        RECT  12.312 1.102 12.432 107.438 ;
        RECT  6.912 1.102 7.032 107.438 ;
        RECT  1.512 1.102 1.632 107.438 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER LVTP ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER SLVTN ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER SLVTP ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER M1 ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER M2 ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER M3 ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER M4 ;
     RECT  1.03 1.03 160.11 107.51 ;
    LAYER M5 ;
     RECT  1.03 1.03 160.11 107.51 ;
  END
END qrl_slice
END LIBRARY
