VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO jawfish_ind
  FOREIGN jawfish_ind 0 0 ;
  CLASS BLOCK ;
  SIZE 190.08 BY 118.8 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.416 0.084 16.44 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.176 0.084 22.2 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.752 0.084 22.776 ;
    END
  END adc_data[11]
  PIN adc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.328 0.084 23.352 ;
    END
  END adc_data[12]
  PIN adc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.904 0.084 23.928 ;
    END
  END adc_data[13]
  PIN adc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.48 0.084 24.504 ;
    END
  END adc_data[14]
  PIN adc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.056 0.084 25.08 ;
    END
  END adc_data[15]
  PIN adc_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.084 25.656 ;
    END
  END adc_data[16]
  PIN adc_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.208 0.084 26.232 ;
    END
  END adc_data[17]
  PIN adc_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.784 0.084 26.808 ;
    END
  END adc_data[18]
  PIN adc_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.36 0.084 27.384 ;
    END
  END adc_data[19]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.992 0.084 17.016 ;
    END
  END adc_data[1]
  PIN adc_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.936 0.084 27.96 ;
    END
  END adc_data[20]
  PIN adc_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.512 0.084 28.536 ;
    END
  END adc_data[21]
  PIN adc_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.088 0.084 29.112 ;
    END
  END adc_data[22]
  PIN adc_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.664 0.084 29.688 ;
    END
  END adc_data[23]
  PIN adc_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.24 0.084 30.264 ;
    END
  END adc_data[24]
  PIN adc_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.816 0.084 30.84 ;
    END
  END adc_data[25]
  PIN adc_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.392 0.084 31.416 ;
    END
  END adc_data[26]
  PIN adc_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.968 0.084 31.992 ;
    END
  END adc_data[27]
  PIN adc_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.544 0.084 32.568 ;
    END
  END adc_data[28]
  PIN adc_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.12 0.084 33.144 ;
    END
  END adc_data[29]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.568 0.084 17.592 ;
    END
  END adc_data[2]
  PIN adc_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.696 0.084 33.72 ;
    END
  END adc_data[30]
  PIN adc_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.272 0.084 34.296 ;
    END
  END adc_data[31]
  PIN adc_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.848 0.084 34.872 ;
    END
  END adc_data[32]
  PIN adc_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.424 0.084 35.448 ;
    END
  END adc_data[33]
  PIN adc_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36 0.084 36.024 ;
    END
  END adc_data[34]
  PIN adc_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.576 0.084 36.6 ;
    END
  END adc_data[35]
  PIN adc_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.152 0.084 37.176 ;
    END
  END adc_data[36]
  PIN adc_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.728 0.084 37.752 ;
    END
  END adc_data[37]
  PIN adc_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.304 0.084 38.328 ;
    END
  END adc_data[38]
  PIN adc_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.88 0.084 38.904 ;
    END
  END adc_data[39]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.144 0.084 18.168 ;
    END
  END adc_data[3]
  PIN adc_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.456 0.084 39.48 ;
    END
  END adc_data[40]
  PIN adc_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.032 0.084 40.056 ;
    END
  END adc_data[41]
  PIN adc_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.608 0.084 40.632 ;
    END
  END adc_data[42]
  PIN adc_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.184 0.084 41.208 ;
    END
  END adc_data[43]
  PIN adc_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.76 0.084 41.784 ;
    END
  END adc_data[44]
  PIN adc_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.336 0.084 42.36 ;
    END
  END adc_data[45]
  PIN adc_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.912 0.084 42.936 ;
    END
  END adc_data[46]
  PIN adc_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.084 43.512 ;
    END
  END adc_data[47]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.72 0.084 18.744 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.296 0.084 19.32 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.872 0.084 19.896 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.448 0.084 20.472 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.024 0.084 21.048 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.6 0.084 21.624 ;
    END
  END adc_data[9]
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.84 0.084 15.864 ;
    END
  END adc_valid
  PIN blk_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 16.416 190.08 16.44 ;
    END
  END blk_data[0]
  PIN blk_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 22.176 190.08 22.2 ;
    END
  END blk_data[10]
  PIN blk_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 22.752 190.08 22.776 ;
    END
  END blk_data[11]
  PIN blk_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 23.328 190.08 23.352 ;
    END
  END blk_data[12]
  PIN blk_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 23.904 190.08 23.928 ;
    END
  END blk_data[13]
  PIN blk_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 24.48 190.08 24.504 ;
    END
  END blk_data[14]
  PIN blk_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 25.056 190.08 25.08 ;
    END
  END blk_data[15]
  PIN blk_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 25.632 190.08 25.656 ;
    END
  END blk_data[16]
  PIN blk_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 26.208 190.08 26.232 ;
    END
  END blk_data[17]
  PIN blk_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 26.784 190.08 26.808 ;
    END
  END blk_data[18]
  PIN blk_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 27.36 190.08 27.384 ;
    END
  END blk_data[19]
  PIN blk_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 16.992 190.08 17.016 ;
    END
  END blk_data[1]
  PIN blk_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 27.936 190.08 27.96 ;
    END
  END blk_data[20]
  PIN blk_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 28.512 190.08 28.536 ;
    END
  END blk_data[21]
  PIN blk_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 29.088 190.08 29.112 ;
    END
  END blk_data[22]
  PIN blk_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 29.664 190.08 29.688 ;
    END
  END blk_data[23]
  PIN blk_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 30.24 190.08 30.264 ;
    END
  END blk_data[24]
  PIN blk_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 30.816 190.08 30.84 ;
    END
  END blk_data[25]
  PIN blk_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 31.392 190.08 31.416 ;
    END
  END blk_data[26]
  PIN blk_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 31.968 190.08 31.992 ;
    END
  END blk_data[27]
  PIN blk_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 32.544 190.08 32.568 ;
    END
  END blk_data[28]
  PIN blk_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 33.12 190.08 33.144 ;
    END
  END blk_data[29]
  PIN blk_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 17.568 190.08 17.592 ;
    END
  END blk_data[2]
  PIN blk_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 33.696 190.08 33.72 ;
    END
  END blk_data[30]
  PIN blk_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 34.272 190.08 34.296 ;
    END
  END blk_data[31]
  PIN blk_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 34.848 190.08 34.872 ;
    END
  END blk_data[32]
  PIN blk_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 35.424 190.08 35.448 ;
    END
  END blk_data[33]
  PIN blk_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 36 190.08 36.024 ;
    END
  END blk_data[34]
  PIN blk_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 36.576 190.08 36.6 ;
    END
  END blk_data[35]
  PIN blk_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 37.152 190.08 37.176 ;
    END
  END blk_data[36]
  PIN blk_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 37.728 190.08 37.752 ;
    END
  END blk_data[37]
  PIN blk_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 38.304 190.08 38.328 ;
    END
  END blk_data[38]
  PIN blk_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 38.88 190.08 38.904 ;
    END
  END blk_data[39]
  PIN blk_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 18.144 190.08 18.168 ;
    END
  END blk_data[3]
  PIN blk_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 39.456 190.08 39.48 ;
    END
  END blk_data[40]
  PIN blk_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 40.032 190.08 40.056 ;
    END
  END blk_data[41]
  PIN blk_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 40.608 190.08 40.632 ;
    END
  END blk_data[42]
  PIN blk_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 41.184 190.08 41.208 ;
    END
  END blk_data[43]
  PIN blk_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 41.76 190.08 41.784 ;
    END
  END blk_data[44]
  PIN blk_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 42.336 190.08 42.36 ;
    END
  END blk_data[45]
  PIN blk_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 42.912 190.08 42.936 ;
    END
  END blk_data[46]
  PIN blk_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 43.488 190.08 43.512 ;
    END
  END blk_data[47]
  PIN blk_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 18.72 190.08 18.744 ;
    END
  END blk_data[4]
  PIN blk_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 19.296 190.08 19.32 ;
    END
  END blk_data[5]
  PIN blk_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 19.872 190.08 19.896 ;
    END
  END blk_data[6]
  PIN blk_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 20.448 190.08 20.472 ;
    END
  END blk_data[7]
  PIN blk_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 21.024 190.08 21.048 ;
    END
  END blk_data[8]
  PIN blk_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 21.6 190.08 21.624 ;
    END
  END blk_data[9]
  PIN blk_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  189.996 15.84 190.08 15.864 ;
    END
  END blk_valid
  PIN ch_erasure[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.008 0 61.032 0.084 ;
    END
  END ch_erasure[0]
  PIN ch_erasure[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.208 0 56.232 0.084 ;
    END
  END ch_erasure[10]
  PIN ch_erasure[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 0 57.192 0.084 ;
    END
  END ch_erasure[11]
  PIN ch_erasure[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.968 0 61.992 0.084 ;
    END
  END ch_erasure[1]
  PIN ch_erasure[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 0 64.872 0.084 ;
    END
  END ch_erasure[2]
  PIN ch_erasure[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.808 0 65.832 0.084 ;
    END
  END ch_erasure[3]
  PIN ch_erasure[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.896 0 118.92 0.084 ;
    END
  END ch_erasure[4]
  PIN ch_erasure[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.856 0 119.88 0.084 ;
    END
  END ch_erasure[5]
  PIN ch_erasure[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.736 0 122.76 0.084 ;
    END
  END ch_erasure[6]
  PIN ch_erasure[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.696 0 123.72 0.084 ;
    END
  END ch_erasure[7]
  PIN ch_erasure[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.368 0 52.392 0.084 ;
    END
  END ch_erasure[8]
  PIN ch_erasure[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.328 0 53.352 0.084 ;
    END
  END ch_erasure[9]
  PIN ch_erasure_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.928 0 62.952 0.084 ;
    END
  END ch_erasure_valid[0]
  PIN ch_erasure_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.768 0 66.792 0.084 ;
    END
  END ch_erasure_valid[1]
  PIN ch_erasure_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.816 0 120.84 0.084 ;
    END
  END ch_erasure_valid[2]
  PIN ch_erasure_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.656 0 124.68 0.084 ;
    END
  END ch_erasure_valid[3]
  PIN ch_erasure_valid[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.288 0 54.312 0.084 ;
    END
  END ch_erasure_valid[4]
  PIN ch_erasure_valid[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.128 0 58.152 0.084 ;
    END
  END ch_erasure_valid[5]
  PIN ch_strobe[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.084 ;
    END
  END ch_strobe[0]
  PIN ch_strobe[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.888 0 63.912 0.084 ;
    END
  END ch_strobe[1]
  PIN ch_strobe[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.936 0 117.96 0.084 ;
    END
  END ch_strobe[2]
  PIN ch_strobe[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.776 0 121.8 0.084 ;
    END
  END ch_strobe[3]
  PIN ch_strobe[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 0 51.432 0.084 ;
    END
  END ch_strobe[4]
  PIN ch_strobe[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.248 0 55.272 0.084 ;
    END
  END ch_strobe[5]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.864 118.716 90.888 118.8 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.904 118.716 89.928 118.8 ;
    END
  END core_rst_n
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.728 118.716 37.752 118.8 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.088 118.716 5.112 118.8 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.688 118.716 14.712 118.8 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.648 118.716 15.672 118.8 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.608 118.716 16.632 118.8 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.568 118.716 17.592 118.8 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 118.716 18.552 118.8 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 118.716 19.512 118.8 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 118.716 6.072 118.8 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 118.716 7.032 118.8 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.968 118.716 7.992 118.8 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.928 118.716 8.952 118.8 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.888 118.716 9.912 118.8 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.848 118.716 10.872 118.8 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.808 118.716 11.832 118.8 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.768 118.716 12.792 118.8 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.728 118.716 13.752 118.8 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.128 118.716 4.152 118.8 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 118.716 21.432 118.8 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 118.716 31.032 118.8 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 118.716 31.992 118.8 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 118.716 32.952 118.8 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.888 118.716 33.912 118.8 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.848 118.716 34.872 118.8 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 118.716 35.832 118.8 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.368 118.716 22.392 118.8 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.328 118.716 23.352 118.8 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 118.716 24.312 118.8 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.248 118.716 25.272 118.8 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.208 118.716 26.232 118.8 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.168 118.716 27.192 118.8 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 118.716 28.152 118.8 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.088 118.716 29.112 118.8 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.048 118.716 30.072 118.8 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 118.716 20.472 118.8 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 118.716 36.792 118.8 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 118.716 50.568 118.8 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.504 118.716 51.528 118.8 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.704 118.716 70.728 118.8 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.624 118.716 72.648 118.8 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.544 118.716 74.568 118.8 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.464 118.716 76.488 118.8 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.384 118.716 78.408 118.8 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.304 118.716 80.328 118.8 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.224 118.716 82.248 118.8 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.144 118.716 84.168 118.8 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.064 118.716 86.088 118.8 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.984 118.716 88.008 118.8 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.424 118.716 53.448 118.8 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 118.716 55.368 118.8 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.264 118.716 57.288 118.8 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 118.716 59.208 118.8 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.104 118.716 61.128 118.8 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.024 118.716 63.048 118.8 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.944 118.716 64.968 118.8 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.864 118.716 66.888 118.8 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.784 118.716 68.808 118.8 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.464 118.716 52.488 118.8 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.664 118.716 71.688 118.8 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 118.716 73.608 118.8 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.504 118.716 75.528 118.8 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 118.716 77.448 118.8 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.344 118.716 79.368 118.8 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.264 118.716 81.288 118.8 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.184 118.716 83.208 118.8 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.104 118.716 85.128 118.8 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.024 118.716 87.048 118.8 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.944 118.716 88.968 118.8 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.384 118.716 54.408 118.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 118.716 56.328 118.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.224 118.716 58.248 118.8 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.144 118.716 60.168 118.8 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.064 118.716 62.088 118.8 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.984 118.716 64.008 118.8 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.904 118.716 65.928 118.8 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 118.716 67.848 118.8 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.744 118.716 69.768 118.8 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.584 118.716 49.608 118.8 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  183.7 2.151 185.3 58.4 ;
        RECT  171.2 2.151 172.8 58.4 ;
        RECT  158.7 2.151 160.3 58.4 ;
        RECT  146.2 2.151 147.8 58.4 ;
        RECT  133.7 2.151 135.3 58.4 ;
        RECT  121.2 2.151 122.8 58.4 ;
        RECT  108.7 2.151 110.3 58.4 ;
        RECT  96.2 2.151 97.8 58.4 ;
        RECT  83.7 2.151 85.3 116.649 ;
        RECT  71.2 2.151 72.8 116.649 ;
        RECT  58.7 2.151 60.3 116.649 ;
        RECT  46.2 2.151 47.8 116.649 ;
        RECT  33.7 2.151 35.3 116.649 ;
        RECT  21.2 2.151 22.8 116.649 ;
        RECT  8.7 2.151 10.3 116.649 ;
      LAYER M8 ;
        RECT  0 108.7 0.04 110.3 ;
        RECT  0 96.2 0.04 97.8 ;
        RECT  0 83.7 0.04 85.3 ;
        RECT  0 71.2 0.04 72.8 ;
        RECT  0 58.7 0.04 60.3 ;
        RECT  190.04 46.2 190.08 47.8 ;
        RECT  0 46.2 0.04 47.8 ;
        RECT  190.04 33.7 190.08 35.3 ;
        RECT  0 33.7 0.04 35.3 ;
        RECT  190.04 21.2 190.08 22.8 ;
        RECT  0 21.2 0.04 22.8 ;
        RECT  190.04 8.7 190.08 10.3 ;
        RECT  0 8.7 0.04 10.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  177.2 2.151 178.8 58.4 ;
        RECT  164.7 2.151 166.3 58.4 ;
        RECT  152.2 2.151 153.8 58.4 ;
        RECT  139.7 2.151 141.3 58.4 ;
        RECT  127.2 2.151 128.8 58.4 ;
        RECT  114.7 2.151 116.3 58.4 ;
        RECT  102.2 2.151 103.8 58.4 ;
        RECT  89.7 2.151 91.3 116.649 ;
        RECT  77.2 2.151 78.8 116.649 ;
        RECT  64.7 2.151 66.3 116.649 ;
        RECT  52.2 2.151 53.8 116.649 ;
        RECT  39.7 2.151 41.3 116.649 ;
        RECT  27.2 2.151 28.8 116.649 ;
        RECT  14.7 2.151 16.3 116.649 ;
      LAYER M8 ;
        RECT  0 114.7 0.04 116.3 ;
        RECT  0 102.2 0.04 103.8 ;
        RECT  0 89.7 0.04 91.3 ;
        RECT  0 77.2 0.04 78.8 ;
        RECT  0 64.7 0.04 66.3 ;
        RECT  190.04 52.2 190.08 53.8 ;
        RECT  0 52.2 0.04 53.8 ;
        RECT  190.04 39.7 190.08 41.3 ;
        RECT  0 39.7 0.04 41.3 ;
        RECT  190.04 27.2 190.08 28.8 ;
        RECT  0 27.2 0.04 28.8 ;
        RECT  190.04 14.7 190.08 16.3 ;
        RECT  0 14.7 0.04 16.3 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER LVTP ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER RVTN ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER RVTP ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER nwell ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER pwell ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER Gate ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER Active ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M1 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M2 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M3 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M4 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M5 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M6 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M7 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M8 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
    LAYER M9 ;
     RECT  0.000 0.000 190.080 59.400 ;
     RECT  0.000 59.400 95.040 118.800 ;
  END
END jawfish_ind
END LIBRARY
