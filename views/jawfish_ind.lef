VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO jawfish_ind
  FOREIGN jawfish_ind 0 0 ;
  CLASS BLOCK ;
  SIZE 209.952 BY 131.22 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.536 0.084 19.56 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.296 0.084 25.32 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.872 0.084 25.896 ;
    END
  END adc_data[11]
  PIN adc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.448 0.084 26.472 ;
    END
  END adc_data[12]
  PIN adc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.024 0.084 27.048 ;
    END
  END adc_data[13]
  PIN adc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.6 0.084 27.624 ;
    END
  END adc_data[14]
  PIN adc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.176 0.084 28.2 ;
    END
  END adc_data[15]
  PIN adc_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.752 0.084 28.776 ;
    END
  END adc_data[16]
  PIN adc_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.328 0.084 29.352 ;
    END
  END adc_data[17]
  PIN adc_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.904 0.084 29.928 ;
    END
  END adc_data[18]
  PIN adc_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.48 0.084 30.504 ;
    END
  END adc_data[19]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.112 0.084 20.136 ;
    END
  END adc_data[1]
  PIN adc_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.056 0.084 31.08 ;
    END
  END adc_data[20]
  PIN adc_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.632 0.084 31.656 ;
    END
  END adc_data[21]
  PIN adc_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.208 0.084 32.232 ;
    END
  END adc_data[22]
  PIN adc_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.784 0.084 32.808 ;
    END
  END adc_data[23]
  PIN adc_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.36 0.084 33.384 ;
    END
  END adc_data[24]
  PIN adc_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.936 0.084 33.96 ;
    END
  END adc_data[25]
  PIN adc_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.512 0.084 34.536 ;
    END
  END adc_data[26]
  PIN adc_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.088 0.084 35.112 ;
    END
  END adc_data[27]
  PIN adc_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.664 0.084 35.688 ;
    END
  END adc_data[28]
  PIN adc_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.24 0.084 36.264 ;
    END
  END adc_data[29]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.084 20.712 ;
    END
  END adc_data[2]
  PIN adc_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.816 0.084 36.84 ;
    END
  END adc_data[30]
  PIN adc_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.392 0.084 37.416 ;
    END
  END adc_data[31]
  PIN adc_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.968 0.084 37.992 ;
    END
  END adc_data[32]
  PIN adc_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.544 0.084 38.568 ;
    END
  END adc_data[33]
  PIN adc_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.12 0.084 39.144 ;
    END
  END adc_data[34]
  PIN adc_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.696 0.084 39.72 ;
    END
  END adc_data[35]
  PIN adc_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.272 0.084 40.296 ;
    END
  END adc_data[36]
  PIN adc_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.848 0.084 40.872 ;
    END
  END adc_data[37]
  PIN adc_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.424 0.084 41.448 ;
    END
  END adc_data[38]
  PIN adc_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42 0.084 42.024 ;
    END
  END adc_data[39]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.264 0.084 21.288 ;
    END
  END adc_data[3]
  PIN adc_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.576 0.084 42.6 ;
    END
  END adc_data[40]
  PIN adc_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.152 0.084 43.176 ;
    END
  END adc_data[41]
  PIN adc_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.728 0.084 43.752 ;
    END
  END adc_data[42]
  PIN adc_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.304 0.084 44.328 ;
    END
  END adc_data[43]
  PIN adc_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.88 0.084 44.904 ;
    END
  END adc_data[44]
  PIN adc_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.456 0.084 45.48 ;
    END
  END adc_data[45]
  PIN adc_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.032 0.084 46.056 ;
    END
  END adc_data[46]
  PIN adc_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.608 0.084 46.632 ;
    END
  END adc_data[47]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.84 0.084 21.864 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.416 0.084 22.44 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.992 0.084 23.016 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.568 0.084 23.592 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.144 0.084 24.168 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.72 0.084 24.744 ;
    END
  END adc_data[9]
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.96 0.084 18.984 ;
    END
  END adc_valid
  PIN blk_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 19.536 209.952 19.56 ;
    END
  END blk_data[0]
  PIN blk_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 25.296 209.952 25.32 ;
    END
  END blk_data[10]
  PIN blk_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 25.872 209.952 25.896 ;
    END
  END blk_data[11]
  PIN blk_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 26.448 209.952 26.472 ;
    END
  END blk_data[12]
  PIN blk_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 27.024 209.952 27.048 ;
    END
  END blk_data[13]
  PIN blk_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 27.6 209.952 27.624 ;
    END
  END blk_data[14]
  PIN blk_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 28.176 209.952 28.2 ;
    END
  END blk_data[15]
  PIN blk_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 28.752 209.952 28.776 ;
    END
  END blk_data[16]
  PIN blk_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 29.328 209.952 29.352 ;
    END
  END blk_data[17]
  PIN blk_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 29.904 209.952 29.928 ;
    END
  END blk_data[18]
  PIN blk_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 30.48 209.952 30.504 ;
    END
  END blk_data[19]
  PIN blk_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 20.112 209.952 20.136 ;
    END
  END blk_data[1]
  PIN blk_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 31.056 209.952 31.08 ;
    END
  END blk_data[20]
  PIN blk_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 31.632 209.952 31.656 ;
    END
  END blk_data[21]
  PIN blk_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 32.208 209.952 32.232 ;
    END
  END blk_data[22]
  PIN blk_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 32.784 209.952 32.808 ;
    END
  END blk_data[23]
  PIN blk_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 33.36 209.952 33.384 ;
    END
  END blk_data[24]
  PIN blk_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 33.936 209.952 33.96 ;
    END
  END blk_data[25]
  PIN blk_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 34.512 209.952 34.536 ;
    END
  END blk_data[26]
  PIN blk_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 35.088 209.952 35.112 ;
    END
  END blk_data[27]
  PIN blk_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 35.664 209.952 35.688 ;
    END
  END blk_data[28]
  PIN blk_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 36.24 209.952 36.264 ;
    END
  END blk_data[29]
  PIN blk_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 20.688 209.952 20.712 ;
    END
  END blk_data[2]
  PIN blk_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 36.816 209.952 36.84 ;
    END
  END blk_data[30]
  PIN blk_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 37.392 209.952 37.416 ;
    END
  END blk_data[31]
  PIN blk_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 37.968 209.952 37.992 ;
    END
  END blk_data[32]
  PIN blk_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 38.544 209.952 38.568 ;
    END
  END blk_data[33]
  PIN blk_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 39.12 209.952 39.144 ;
    END
  END blk_data[34]
  PIN blk_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 39.696 209.952 39.72 ;
    END
  END blk_data[35]
  PIN blk_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 40.272 209.952 40.296 ;
    END
  END blk_data[36]
  PIN blk_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 40.848 209.952 40.872 ;
    END
  END blk_data[37]
  PIN blk_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 41.424 209.952 41.448 ;
    END
  END blk_data[38]
  PIN blk_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 42 209.952 42.024 ;
    END
  END blk_data[39]
  PIN blk_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 21.264 209.952 21.288 ;
    END
  END blk_data[3]
  PIN blk_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 42.576 209.952 42.6 ;
    END
  END blk_data[40]
  PIN blk_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 43.152 209.952 43.176 ;
    END
  END blk_data[41]
  PIN blk_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 43.728 209.952 43.752 ;
    END
  END blk_data[42]
  PIN blk_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 44.304 209.952 44.328 ;
    END
  END blk_data[43]
  PIN blk_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 44.88 209.952 44.904 ;
    END
  END blk_data[44]
  PIN blk_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 45.456 209.952 45.48 ;
    END
  END blk_data[45]
  PIN blk_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 46.032 209.952 46.056 ;
    END
  END blk_data[46]
  PIN blk_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 46.608 209.952 46.632 ;
    END
  END blk_data[47]
  PIN blk_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 21.84 209.952 21.864 ;
    END
  END blk_data[4]
  PIN blk_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 22.416 209.952 22.44 ;
    END
  END blk_data[5]
  PIN blk_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 22.992 209.952 23.016 ;
    END
  END blk_data[6]
  PIN blk_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 23.568 209.952 23.592 ;
    END
  END blk_data[7]
  PIN blk_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 24.144 209.952 24.168 ;
    END
  END blk_data[8]
  PIN blk_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 24.72 209.952 24.744 ;
    END
  END blk_data[9]
  PIN blk_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.868 18.96 209.952 18.984 ;
    END
  END blk_valid
  PIN ch_erasure[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 0 79.128 0.084 ;
    END
  END ch_erasure[0]
  PIN ch_erasure[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 0 74.328 0.084 ;
    END
  END ch_erasure[10]
  PIN ch_erasure[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 0 75.288 0.084 ;
    END
  END ch_erasure[11]
  PIN ch_erasure[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.416 0 22.44 0.084 ;
    END
  END ch_erasure[12]
  PIN ch_erasure[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.376 0 23.4 0.084 ;
    END
  END ch_erasure[13]
  PIN ch_erasure[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.256 0 26.28 0.084 ;
    END
  END ch_erasure[14]
  PIN ch_erasure[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.216 0 27.24 0.084 ;
    END
  END ch_erasure[15]
  PIN ch_erasure[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END ch_erasure[1]
  PIN ch_erasure[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 0 82.968 0.084 ;
    END
  END ch_erasure[2]
  PIN ch_erasure[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.904 0 83.928 0.084 ;
    END
  END ch_erasure[3]
  PIN ch_erasure[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.904 0 137.928 0.084 ;
    END
  END ch_erasure[4]
  PIN ch_erasure[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.864 0 138.888 0.084 ;
    END
  END ch_erasure[5]
  PIN ch_erasure[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.744 0 141.768 0.084 ;
    END
  END ch_erasure[6]
  PIN ch_erasure[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.704 0 142.728 0.084 ;
    END
  END ch_erasure[7]
  PIN ch_erasure[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.464 0 70.488 0.084 ;
    END
  END ch_erasure[8]
  PIN ch_erasure[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.424 0 71.448 0.084 ;
    END
  END ch_erasure[9]
  PIN ch_erasure_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 0 81.048 0.084 ;
    END
  END ch_erasure_valid[0]
  PIN ch_erasure_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.864 0 84.888 0.084 ;
    END
  END ch_erasure_valid[1]
  PIN ch_erasure_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.824 0 139.848 0.084 ;
    END
  END ch_erasure_valid[2]
  PIN ch_erasure_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.664 0 143.688 0.084 ;
    END
  END ch_erasure_valid[3]
  PIN ch_erasure_valid[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.384 0 72.408 0.084 ;
    END
  END ch_erasure_valid[4]
  PIN ch_erasure_valid[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.224 0 76.248 0.084 ;
    END
  END ch_erasure_valid[5]
  PIN ch_erasure_valid[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.336 0 24.36 0.084 ;
    END
  END ch_erasure_valid[6]
  PIN ch_erasure_valid[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.176 0 28.2 0.084 ;
    END
  END ch_erasure_valid[7]
  PIN ch_strobe[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.144 0 78.168 0.084 ;
    END
  END ch_strobe[0]
  PIN ch_strobe[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 0 82.008 0.084 ;
    END
  END ch_strobe[1]
  PIN ch_strobe[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.944 0 136.968 0.084 ;
    END
  END ch_strobe[2]
  PIN ch_strobe[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.784 0 140.808 0.084 ;
    END
  END ch_strobe[3]
  PIN ch_strobe[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.504 0 69.528 0.084 ;
    END
  END ch_strobe[4]
  PIN ch_strobe[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.344 0 73.368 0.084 ;
    END
  END ch_strobe[5]
  PIN ch_strobe[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.456 0 21.48 0.084 ;
    END
  END ch_strobe[6]
  PIN ch_strobe[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.296 0 25.32 0.084 ;
    END
  END ch_strobe[7]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 131.136 100.824 131.22 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 131.136 99.864 131.22 ;
    END
  END core_rst_n
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.728 131.136 37.752 131.22 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.088 131.136 5.112 131.22 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.688 131.136 14.712 131.22 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.648 131.136 15.672 131.22 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.608 131.136 16.632 131.22 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.568 131.136 17.592 131.22 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 131.136 18.552 131.22 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 131.136 19.512 131.22 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 131.136 6.072 131.22 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 131.136 7.032 131.22 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.968 131.136 7.992 131.22 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.928 131.136 8.952 131.22 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.888 131.136 9.912 131.22 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.848 131.136 10.872 131.22 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.808 131.136 11.832 131.22 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.768 131.136 12.792 131.22 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.728 131.136 13.752 131.22 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.128 131.136 4.152 131.22 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 131.136 21.432 131.22 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 131.136 31.032 131.22 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 131.136 31.992 131.22 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 131.136 32.952 131.22 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.888 131.136 33.912 131.22 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.848 131.136 34.872 131.22 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 131.136 35.832 131.22 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.368 131.136 22.392 131.22 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.328 131.136 23.352 131.22 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 131.136 24.312 131.22 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.248 131.136 25.272 131.22 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.208 131.136 26.232 131.22 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.168 131.136 27.192 131.22 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 131.136 28.152 131.22 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.088 131.136 29.112 131.22 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.048 131.136 30.072 131.22 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 131.136 20.472 131.22 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 131.136 36.792 131.22 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.48 131.136 60.504 131.22 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.44 131.136 61.464 131.22 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 131.136 80.664 131.22 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.56 131.136 82.584 131.22 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 131.136 84.504 131.22 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 131.136 86.424 131.22 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 131.136 88.344 131.22 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 131.136 90.264 131.22 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.16 131.136 92.184 131.22 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.08 131.136 94.104 131.22 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 131.136 96.024 131.22 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.92 131.136 97.944 131.22 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.36 131.136 63.384 131.22 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.28 131.136 65.304 131.22 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.2 131.136 67.224 131.22 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 131.136 69.144 131.22 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.04 131.136 71.064 131.22 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.96 131.136 72.984 131.22 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 131.136 74.904 131.22 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.8 131.136 76.824 131.22 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 131.136 78.744 131.22 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.4 131.136 62.424 131.22 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 131.136 81.624 131.22 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 131.136 83.544 131.22 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 131.136 85.464 131.22 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 131.136 87.384 131.22 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 131.136 89.304 131.22 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.2 131.136 91.224 131.22 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.12 131.136 93.144 131.22 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.04 131.136 95.064 131.22 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.96 131.136 96.984 131.22 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.88 131.136 98.904 131.22 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 131.136 64.344 131.22 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.24 131.136 66.264 131.22 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.16 131.136 68.184 131.22 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.08 131.136 70.104 131.22 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72 131.136 72.024 131.22 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.92 131.136 73.944 131.22 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.84 131.136 75.864 131.22 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.76 131.136 77.784 131.22 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 131.136 79.704 131.22 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.52 131.136 59.544 131.22 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  196.2 2.151 197.8 64.61 ;
        RECT  183.7 2.151 185.3 64.61 ;
        RECT  171.2 2.151 172.8 64.61 ;
        RECT  158.7 2.151 160.3 64.61 ;
        RECT  146.2 2.151 147.8 64.61 ;
        RECT  133.7 2.151 135.3 64.61 ;
        RECT  121.2 2.151 122.8 64.61 ;
        RECT  108.7 2.151 110.3 64.61 ;
        RECT  96.2 2.151 97.8 129.069 ;
        RECT  83.7 2.151 85.3 129.069 ;
        RECT  71.2 2.151 72.8 129.069 ;
        RECT  58.7 2.151 60.3 129.069 ;
        RECT  46.2 2.151 47.8 129.069 ;
        RECT  33.7 2.151 35.3 129.069 ;
        RECT  21.2 2.151 22.8 129.069 ;
        RECT  8.7 2.151 10.3 129.069 ;
      LAYER M8 ;
        RECT  0 121.2 0.04 122.8 ;
        RECT  0 108.7 0.04 110.3 ;
        RECT  0 96.2 0.04 97.8 ;
        RECT  0 83.7 0.04 85.3 ;
        RECT  0 71.2 0.04 72.8 ;
        RECT  209.912 58.7 209.952 60.3 ;
        RECT  0 58.7 0.04 60.3 ;
        RECT  209.912 46.2 209.952 47.8 ;
        RECT  0 46.2 0.04 47.8 ;
        RECT  209.912 33.7 209.952 35.3 ;
        RECT  0 33.7 0.04 35.3 ;
        RECT  209.912 21.2 209.952 22.8 ;
        RECT  0 21.2 0.04 22.8 ;
        RECT  209.912 8.7 209.952 10.3 ;
        RECT  0 8.7 0.04 10.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  202.2 2.151 203.8 64.61 ;
        RECT  189.7 2.151 191.3 64.61 ;
        RECT  177.2 2.151 178.8 64.61 ;
        RECT  164.7 2.151 166.3 64.61 ;
        RECT  152.2 2.151 153.8 64.61 ;
        RECT  139.7 2.151 141.3 64.61 ;
        RECT  127.2 2.151 128.8 64.61 ;
        RECT  114.7 2.151 116.3 64.61 ;
        RECT  102.2 2.151 103.8 129.069 ;
        RECT  89.7 2.151 91.3 129.069 ;
        RECT  77.2 2.151 78.8 129.069 ;
        RECT  64.7 2.151 66.3 129.069 ;
        RECT  52.2 2.151 53.8 129.069 ;
        RECT  39.7 2.151 41.3 129.069 ;
        RECT  27.2 2.151 28.8 129.069 ;
        RECT  14.7 2.151 16.3 129.069 ;
      LAYER M8 ;
        RECT  0 127.2 0.04 128.8 ;
        RECT  0 114.7 0.04 116.3 ;
        RECT  0 102.2 0.04 103.8 ;
        RECT  0 89.7 0.04 91.3 ;
        RECT  0 77.2 0.04 78.8 ;
        RECT  0 64.7 0.04 66.3 ;
        RECT  209.912 52.2 209.952 53.8 ;
        RECT  0 52.2 0.04 53.8 ;
        RECT  209.912 39.7 209.952 41.3 ;
        RECT  0 39.7 0.04 41.3 ;
        RECT  209.912 27.2 209.952 28.8 ;
        RECT  0 27.2 0.04 28.8 ;
        RECT  209.912 14.7 209.952 16.3 ;
        RECT  0 14.7 0.04 16.3 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER LVTP ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER RVTN ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER RVTP ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER nwell ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER pwell ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER Gate ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER Active ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M1 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M2 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M3 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M4 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M5 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M6 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M7 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M8 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
    LAYER M9 ;
     RECT  0.000 0.000 209.952 65.610 ;
     RECT  0.000 65.610 104.976 131.220 ;
  END
END jawfish_ind
END LIBRARY
