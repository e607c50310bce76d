VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pni_part
  FOREIGN pni_part 0 0 ;
  CLASS BLOCK ;
  SIZE 101.52 BY 101.52 ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.408 101.424 99.432 101.52 ;
    END
  END bist_done
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 101.424 100.152 101.52 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 101.424 100.824 101.52 ;
    END
  END bist_fail[1]
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.184 101.424 11.208 101.52 ;
    END
  END bist_start
  PIN cfg_apply
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 101.424 36.696 101.52 ;
    END
  END cfg_apply
  PIN cfg_req_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.856 101.424 29.88 101.52 ;
    END
  END cfg_req_addr[0]
  PIN cfg_req_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.432 101.424 30.456 101.52 ;
    END
  END cfg_req_addr[1]
  PIN cfg_req_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 101.424 31.032 101.52 ;
    END
  END cfg_req_addr[2]
  PIN cfg_req_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 101.424 31.608 101.52 ;
    END
  END cfg_req_addr[3]
  PIN cfg_req_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 101.424 32.184 101.52 ;
    END
  END cfg_req_addr[4]
  PIN cfg_req_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.688 101.424 32.712 101.52 ;
    END
  END cfg_req_addr[5]
  PIN cfg_req_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.264 101.424 33.288 101.52 ;
    END
  END cfg_req_addr[6]
  PIN cfg_req_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 101.424 33.864 101.52 ;
    END
  END cfg_req_addr[7]
  PIN cfg_req_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 101.424 34.44 101.52 ;
    END
  END cfg_req_addr[8]
  PIN cfg_req_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.992 101.424 35.016 101.52 ;
    END
  END cfg_req_addr[9]
  PIN cfg_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 101.424 36.12 101.52 ;
    END
  END cfg_req_valid
  PIN cfg_req_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 101.424 11.784 101.52 ;
    END
  END cfg_req_wdata[0]
  PIN cfg_req_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.424 101.424 17.448 101.52 ;
    END
  END cfg_req_wdata[10]
  PIN cfg_req_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 101.424 17.976 101.52 ;
    END
  END cfg_req_wdata[11]
  PIN cfg_req_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 101.424 18.552 101.52 ;
    END
  END cfg_req_wdata[12]
  PIN cfg_req_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.104 101.424 19.128 101.52 ;
    END
  END cfg_req_wdata[13]
  PIN cfg_req_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 101.424 19.704 101.52 ;
    END
  END cfg_req_wdata[14]
  PIN cfg_req_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 101.424 20.28 101.52 ;
    END
  END cfg_req_wdata[15]
  PIN cfg_req_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.832 101.424 20.856 101.52 ;
    END
  END cfg_req_wdata[16]
  PIN cfg_req_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 101.424 21.384 101.52 ;
    END
  END cfg_req_wdata[17]
  PIN cfg_req_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.936 101.424 21.96 101.52 ;
    END
  END cfg_req_wdata[18]
  PIN cfg_req_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.512 101.424 22.536 101.52 ;
    END
  END cfg_req_wdata[19]
  PIN cfg_req_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.288 101.424 12.312 101.52 ;
    END
  END cfg_req_wdata[1]
  PIN cfg_req_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.088 101.424 23.112 101.52 ;
    END
  END cfg_req_wdata[20]
  PIN cfg_req_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.664 101.424 23.688 101.52 ;
    END
  END cfg_req_wdata[21]
  PIN cfg_req_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.192 101.424 24.216 101.52 ;
    END
  END cfg_req_wdata[22]
  PIN cfg_req_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.768 101.424 24.792 101.52 ;
    END
  END cfg_req_wdata[23]
  PIN cfg_req_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.344 101.424 25.368 101.52 ;
    END
  END cfg_req_wdata[24]
  PIN cfg_req_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.92 101.424 25.944 101.52 ;
    END
  END cfg_req_wdata[25]
  PIN cfg_req_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.496 101.424 26.52 101.52 ;
    END
  END cfg_req_wdata[26]
  PIN cfg_req_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 101.424 27.048 101.52 ;
    END
  END cfg_req_wdata[27]
  PIN cfg_req_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.6 101.424 27.624 101.52 ;
    END
  END cfg_req_wdata[28]
  PIN cfg_req_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.176 101.424 28.2 101.52 ;
    END
  END cfg_req_wdata[29]
  PIN cfg_req_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.864 101.424 12.888 101.52 ;
    END
  END cfg_req_wdata[2]
  PIN cfg_req_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 101.424 28.776 101.52 ;
    END
  END cfg_req_wdata[30]
  PIN cfg_req_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.328 101.424 29.352 101.52 ;
    END
  END cfg_req_wdata[31]
  PIN cfg_req_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 101.424 13.464 101.52 ;
    END
  END cfg_req_wdata[3]
  PIN cfg_req_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.016 101.424 14.04 101.52 ;
    END
  END cfg_req_wdata[4]
  PIN cfg_req_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.592 101.424 14.616 101.52 ;
    END
  END cfg_req_wdata[5]
  PIN cfg_req_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 101.424 15.144 101.52 ;
    END
  END cfg_req_wdata[6]
  PIN cfg_req_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.696 101.424 15.72 101.52 ;
    END
  END cfg_req_wdata[7]
  PIN cfg_req_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 101.424 16.296 101.52 ;
    END
  END cfg_req_wdata[8]
  PIN cfg_req_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 101.424 16.872 101.52 ;
    END
  END cfg_req_wdata[9]
  PIN cfg_req_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 101.424 35.544 101.52 ;
    END
  END cfg_req_write
  PIN cfg_rsp_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.04 101.424 77.064 101.52 ;
    END
  END cfg_rsp_error
  PIN cfg_rsp_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.712 101.424 77.736 101.52 ;
    END
  END cfg_rsp_rdata[0]
  PIN cfg_rsp_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.528 101.424 84.552 101.52 ;
    END
  END cfg_rsp_rdata[10]
  PIN cfg_rsp_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.2 101.424 85.224 101.52 ;
    END
  END cfg_rsp_rdata[11]
  PIN cfg_rsp_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.872 101.424 85.896 101.52 ;
    END
  END cfg_rsp_rdata[12]
  PIN cfg_rsp_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.544 101.424 86.568 101.52 ;
    END
  END cfg_rsp_rdata[13]
  PIN cfg_rsp_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.216 101.424 87.24 101.52 ;
    END
  END cfg_rsp_rdata[14]
  PIN cfg_rsp_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 101.424 87.912 101.52 ;
    END
  END cfg_rsp_rdata[15]
  PIN cfg_rsp_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.56 101.424 88.584 101.52 ;
    END
  END cfg_rsp_rdata[16]
  PIN cfg_rsp_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 101.424 89.304 101.52 ;
    END
  END cfg_rsp_rdata[17]
  PIN cfg_rsp_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 101.424 89.976 101.52 ;
    END
  END cfg_rsp_rdata[18]
  PIN cfg_rsp_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 101.424 90.648 101.52 ;
    END
  END cfg_rsp_rdata[19]
  PIN cfg_rsp_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.384 101.424 78.408 101.52 ;
    END
  END cfg_rsp_rdata[1]
  PIN cfg_rsp_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 101.424 91.32 101.52 ;
    END
  END cfg_rsp_rdata[20]
  PIN cfg_rsp_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.968 101.424 91.992 101.52 ;
    END
  END cfg_rsp_rdata[21]
  PIN cfg_rsp_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 101.424 92.664 101.52 ;
    END
  END cfg_rsp_rdata[22]
  PIN cfg_rsp_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 101.424 93.336 101.52 ;
    END
  END cfg_rsp_rdata[23]
  PIN cfg_rsp_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 101.424 94.008 101.52 ;
    END
  END cfg_rsp_rdata[24]
  PIN cfg_rsp_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.704 101.424 94.728 101.52 ;
    END
  END cfg_rsp_rdata[25]
  PIN cfg_rsp_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.376 101.424 95.4 101.52 ;
    END
  END cfg_rsp_rdata[26]
  PIN cfg_rsp_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.048 101.424 96.072 101.52 ;
    END
  END cfg_rsp_rdata[27]
  PIN cfg_rsp_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.72 101.424 96.744 101.52 ;
    END
  END cfg_rsp_rdata[28]
  PIN cfg_rsp_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.392 101.424 97.416 101.52 ;
    END
  END cfg_rsp_rdata[29]
  PIN cfg_rsp_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 101.424 79.128 101.52 ;
    END
  END cfg_rsp_rdata[2]
  PIN cfg_rsp_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 101.424 98.088 101.52 ;
    END
  END cfg_rsp_rdata[30]
  PIN cfg_rsp_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.736 101.424 98.76 101.52 ;
    END
  END cfg_rsp_rdata[31]
  PIN cfg_rsp_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 101.424 79.8 101.52 ;
    END
  END cfg_rsp_rdata[3]
  PIN cfg_rsp_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 101.424 80.472 101.52 ;
    END
  END cfg_rsp_rdata[4]
  PIN cfg_rsp_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 101.424 81.144 101.52 ;
    END
  END cfg_rsp_rdata[5]
  PIN cfg_rsp_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 101.424 81.816 101.52 ;
    END
  END cfg_rsp_rdata[6]
  PIN cfg_rsp_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 101.424 82.488 101.52 ;
    END
  END cfg_rsp_rdata[7]
  PIN cfg_rsp_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.136 101.424 83.16 101.52 ;
    END
  END cfg_rsp_rdata[8]
  PIN cfg_rsp_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.808 101.424 83.832 101.52 ;
    END
  END cfg_rsp_rdata[9]
  PIN cfg_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.368 101.424 76.392 101.52 ;
    END
  END cfg_rsp_valid
  PIN cfg_run
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.248 101.424 37.272 101.52 ;
    END
  END cfg_run
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.736 101.424 50.76 101.52 ;
    END
  END clk
  PIN lane_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.656 0 10.68 0.096 ;
    END
  END lane_in_data[0]
  PIN lane_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.456 0 21.48 0.096 ;
    END
  END lane_in_data[10]
  PIN lane_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.512 0 22.536 0.096 ;
    END
  END lane_in_data[11]
  PIN lane_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.616 0 23.64 0.096 ;
    END
  END lane_in_data[12]
  PIN lane_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.672 0 24.696 0.096 ;
    END
  END lane_in_data[13]
  PIN lane_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.776 0 25.8 0.096 ;
    END
  END lane_in_data[14]
  PIN lane_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.832 0 26.856 0.096 ;
    END
  END lane_in_data[15]
  PIN lane_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.888 0 27.912 0.096 ;
    END
  END lane_in_data[16]
  PIN lane_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.992 0 29.016 0.096 ;
    END
  END lane_in_data[17]
  PIN lane_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.048 0 30.072 0.096 ;
    END
  END lane_in_data[18]
  PIN lane_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.152 0 31.176 0.096 ;
    END
  END lane_in_data[19]
  PIN lane_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 0 11.784 0.096 ;
    END
  END lane_in_data[1]
  PIN lane_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.208 0 32.232 0.096 ;
    END
  END lane_in_data[20]
  PIN lane_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.312 0 33.336 0.096 ;
    END
  END lane_in_data[21]
  PIN lane_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.368 0 34.392 0.096 ;
    END
  END lane_in_data[22]
  PIN lane_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.424 0 35.448 0.096 ;
    END
  END lane_in_data[23]
  PIN lane_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.528 0 36.552 0.096 ;
    END
  END lane_in_data[24]
  PIN lane_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 0 37.608 0.096 ;
    END
  END lane_in_data[25]
  PIN lane_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 0 38.712 0.096 ;
    END
  END lane_in_data[26]
  PIN lane_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.744 0 39.768 0.096 ;
    END
  END lane_in_data[27]
  PIN lane_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.848 0 40.872 0.096 ;
    END
  END lane_in_data[28]
  PIN lane_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.096 ;
    END
  END lane_in_data[29]
  PIN lane_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 0 12.84 0.096 ;
    END
  END lane_in_data[2]
  PIN lane_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.96 0 42.984 0.096 ;
    END
  END lane_in_data[30]
  PIN lane_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 0 44.088 0.096 ;
    END
  END lane_in_data[31]
  PIN lane_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 0 13.944 0.096 ;
    END
  END lane_in_data[3]
  PIN lane_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.976 0 15 0.096 ;
    END
  END lane_in_data[4]
  PIN lane_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 0 16.104 0.096 ;
    END
  END lane_in_data[5]
  PIN lane_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.136 0 17.16 0.096 ;
    END
  END lane_in_data[6]
  PIN lane_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.192 0 18.216 0.096 ;
    END
  END lane_in_data[7]
  PIN lane_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.296 0 19.32 0.096 ;
    END
  END lane_in_data[8]
  PIN lane_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.352 0 20.376 0.096 ;
    END
  END lane_in_data[9]
  PIN lane_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 0 45.144 0.096 ;
    END
  END lane_in_valid
  PIN lane_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 0 56.376 0.096 ;
    END
  END lane_out_data[0]
  PIN lane_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.152 0 67.176 0.096 ;
    END
  END lane_out_data[10]
  PIN lane_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.208 0 68.232 0.096 ;
    END
  END lane_out_data[11]
  PIN lane_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.096 ;
    END
  END lane_out_data[12]
  PIN lane_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.368 0 70.392 0.096 ;
    END
  END lane_out_data[13]
  PIN lane_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.424 0 71.448 0.096 ;
    END
  END lane_out_data[14]
  PIN lane_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.528 0 72.552 0.096 ;
    END
  END lane_out_data[15]
  PIN lane_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 0 73.608 0.096 ;
    END
  END lane_out_data[16]
  PIN lane_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 0 74.712 0.096 ;
    END
  END lane_out_data[17]
  PIN lane_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.744 0 75.768 0.096 ;
    END
  END lane_out_data[18]
  PIN lane_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.8 0 76.824 0.096 ;
    END
  END lane_out_data[19]
  PIN lane_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.456 0 57.48 0.096 ;
    END
  END lane_out_data[1]
  PIN lane_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.904 0 77.928 0.096 ;
    END
  END lane_out_data[20]
  PIN lane_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.96 0 78.984 0.096 ;
    END
  END lane_out_data[21]
  PIN lane_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.096 ;
    END
  END lane_out_data[22]
  PIN lane_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 0 81.144 0.096 ;
    END
  END lane_out_data[23]
  PIN lane_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.224 0 82.248 0.096 ;
    END
  END lane_out_data[24]
  PIN lane_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.28 0 83.304 0.096 ;
    END
  END lane_out_data[25]
  PIN lane_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.336 0 84.36 0.096 ;
    END
  END lane_out_data[26]
  PIN lane_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 0 85.464 0.096 ;
    END
  END lane_out_data[27]
  PIN lane_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 0 86.52 0.096 ;
    END
  END lane_out_data[28]
  PIN lane_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.6 0 87.624 0.096 ;
    END
  END lane_out_data[29]
  PIN lane_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.512 0 58.536 0.096 ;
    END
  END lane_out_data[2]
  PIN lane_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.656 0 88.68 0.096 ;
    END
  END lane_out_data[30]
  PIN lane_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 0 89.784 0.096 ;
    END
  END lane_out_data[31]
  PIN lane_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 0 59.64 0.096 ;
    END
  END lane_out_data[3]
  PIN lane_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.672 0 60.696 0.096 ;
    END
  END lane_out_data[4]
  PIN lane_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 0 61.752 0.096 ;
    END
  END lane_out_data[5]
  PIN lane_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.832 0 62.856 0.096 ;
    END
  END lane_out_data[6]
  PIN lane_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.888 0 63.912 0.096 ;
    END
  END lane_out_data[7]
  PIN lane_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 0 65.016 0.096 ;
    END
  END lane_out_data[8]
  PIN lane_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.048 0 66.072 0.096 ;
    END
  END lane_out_data[9]
  PIN lane_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 0 90.84 0.096 ;
    END
  END lane_out_valid
  PIN phase_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.824 101.424 37.848 101.52 ;
    END
  END phase_in[0]
  PIN phase_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.488 101.424 43.512 101.52 ;
    END
  END phase_in[10]
  PIN phase_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.016 101.424 44.04 101.52 ;
    END
  END phase_in[11]
  PIN phase_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.592 101.424 44.616 101.52 ;
    END
  END phase_in[12]
  PIN phase_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.168 101.424 45.192 101.52 ;
    END
  END phase_in[13]
  PIN phase_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.744 101.424 45.768 101.52 ;
    END
  END phase_in[14]
  PIN phase_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 101.424 46.344 101.52 ;
    END
  END phase_in[15]
  PIN phase_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.352 101.424 38.376 101.52 ;
    END
  END phase_in[1]
  PIN phase_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.928 101.424 38.952 101.52 ;
    END
  END phase_in[2]
  PIN phase_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.504 101.424 39.528 101.52 ;
    END
  END phase_in[3]
  PIN phase_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.08 101.424 40.104 101.52 ;
    END
  END phase_in[4]
  PIN phase_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.656 101.424 40.68 101.52 ;
    END
  END phase_in[5]
  PIN phase_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.184 101.424 41.208 101.52 ;
    END
  END phase_in[6]
  PIN phase_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.76 101.424 41.784 101.52 ;
    END
  END phase_in[7]
  PIN phase_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.336 101.424 42.36 101.52 ;
    END
  END phase_in[8]
  PIN phase_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 101.424 42.936 101.52 ;
    END
  END phase_in[9]
  PIN phase_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 101.424 54.696 101.52 ;
    END
  END phase_out[0]
  PIN phase_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.44 101.424 61.464 101.52 ;
    END
  END phase_out[10]
  PIN phase_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 101.424 62.136 101.52 ;
    END
  END phase_out[11]
  PIN phase_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.784 101.424 62.808 101.52 ;
    END
  END phase_out[12]
  PIN phase_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 101.424 63.528 101.52 ;
    END
  END phase_out[13]
  PIN phase_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.176 101.424 64.2 101.52 ;
    END
  END phase_out[14]
  PIN phase_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 101.424 64.872 101.52 ;
    END
  END phase_out[15]
  PIN phase_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.52 101.424 65.544 101.52 ;
    END
  END phase_out[16]
  PIN phase_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.192 101.424 66.216 101.52 ;
    END
  END phase_out[17]
  PIN phase_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.864 101.424 66.888 101.52 ;
    END
  END phase_out[18]
  PIN phase_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.536 101.424 67.56 101.52 ;
    END
  END phase_out[19]
  PIN phase_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 101.424 55.368 101.52 ;
    END
  END phase_out[1]
  PIN phase_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 101.424 68.28 101.52 ;
    END
  END phase_out[20]
  PIN phase_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 101.424 68.952 101.52 ;
    END
  END phase_out[21]
  PIN phase_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.6 101.424 69.624 101.52 ;
    END
  END phase_out[22]
  PIN phase_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.272 101.424 70.296 101.52 ;
    END
  END phase_out[23]
  PIN phase_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.944 101.424 70.968 101.52 ;
    END
  END phase_out[24]
  PIN phase_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.616 101.424 71.64 101.52 ;
    END
  END phase_out[25]
  PIN phase_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 101.424 72.312 101.52 ;
    END
  END phase_out[26]
  PIN phase_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.96 101.424 72.984 101.52 ;
    END
  END phase_out[27]
  PIN phase_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.68 101.424 73.704 101.52 ;
    END
  END phase_out[28]
  PIN phase_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.352 101.424 74.376 101.52 ;
    END
  END phase_out[29]
  PIN phase_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.016 101.424 56.04 101.52 ;
    END
  END phase_out[2]
  PIN phase_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.024 101.424 75.048 101.52 ;
    END
  END phase_out[30]
  PIN phase_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.696 101.424 75.72 101.52 ;
    END
  END phase_out[31]
  PIN phase_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.688 101.424 56.712 101.52 ;
    END
  END phase_out[3]
  PIN phase_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 101.424 57.384 101.52 ;
    END
  END phase_out[4]
  PIN phase_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 101.424 58.104 101.52 ;
    END
  END phase_out[5]
  PIN phase_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.752 101.424 58.776 101.52 ;
    END
  END phase_out[6]
  PIN phase_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 101.424 59.448 101.52 ;
    END
  END phase_out[7]
  PIN phase_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.096 101.424 60.12 101.52 ;
    END
  END phase_out[8]
  PIN phase_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.768 101.424 60.792 101.52 ;
    END
  END phase_out[9]
  PIN phase_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54 101.424 54.024 101.52 ;
    END
  END phase_strobe
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.256 101.424 50.28 101.52 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 101.424 49.176 101.52 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.896 101.424 46.92 101.52 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.424 101.424 47.448 101.52 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48 101.424 48.024 101.52 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 101.424 48.6 101.52 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 101.424 51.288 101.52 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.936 101.424 51.96 101.52 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.656 101.424 52.68 101.52 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.328 101.424 53.352 101.52 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 101.424 49.752 101.52 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.16 98.56 99.36 98.848 ;
        RECT  2.16 94.24 99.36 94.528 ;
        RECT  2.16 89.92 99.36 90.208 ;
        RECT  2.16 85.6 99.36 85.888 ;
        RECT  2.16 81.28 99.36 81.568 ;
        RECT  2.16 76.96 99.36 77.248 ;
        RECT  2.16 72.64 99.36 72.928 ;
        RECT  2.16 68.32 99.36 68.608 ;
        RECT  2.16 64 99.36 64.288 ;
        RECT  2.16 59.68 99.36 59.968 ;
        RECT  2.16 55.36 99.36 55.648 ;
        RECT  2.16 51.04 99.36 51.328 ;
        RECT  2.16 46.72 99.36 47.008 ;
        RECT  2.16 42.4 99.36 42.688 ;
        RECT  2.16 38.08 99.36 38.368 ;
        RECT  2.16 33.76 99.36 34.048 ;
        RECT  2.16 29.44 99.36 29.728 ;
        RECT  2.16 25.12 99.36 25.408 ;
        RECT  2.16 20.8 99.36 21.088 ;
        RECT  2.16 16.48 99.36 16.768 ;
        RECT  2.16 12.16 99.36 12.448 ;
        RECT  2.16 7.84 99.36 8.128 ;
        RECT  2.16 3.52 99.36 3.808 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 98.944 99.36 99.232 ;
        RECT  2.16 94.624 99.36 94.912 ;
        RECT  2.16 90.304 99.36 90.592 ;
        RECT  2.16 85.984 99.36 86.272 ;
        RECT  2.16 81.664 99.36 81.952 ;
        RECT  2.16 77.344 99.36 77.632 ;
        RECT  2.16 73.024 99.36 73.312 ;
        RECT  2.16 68.704 99.36 68.992 ;
        RECT  2.16 64.384 99.36 64.672 ;
        RECT  2.16 60.064 99.36 60.352 ;
        RECT  2.16 55.744 99.36 56.032 ;
        RECT  2.16 51.424 99.36 51.712 ;
        RECT  2.16 47.104 99.36 47.392 ;
        RECT  2.16 42.784 99.36 43.072 ;
        RECT  2.16 38.464 99.36 38.752 ;
        RECT  2.16 34.144 99.36 34.432 ;
        RECT  2.16 29.824 99.36 30.112 ;
        RECT  2.16 25.504 99.36 25.792 ;
        RECT  2.16 21.184 99.36 21.472 ;
        RECT  2.16 16.864 99.36 17.152 ;
        RECT  2.16 12.544 99.36 12.832 ;
        RECT  2.16 8.224 99.36 8.512 ;
        RECT  2.16 3.904 99.36 4.192 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER LVTP ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER RVTN ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER RVTP ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER SLVTN ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER SLVTP ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER M1 ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER M2 ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER M3 ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER M4 ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER M5 ;
     RECT  2.16 0 100.865 101.52 ;
    LAYER M6 ;
     RECT  2.16 0 100.865 101.52 ;
  END
END pni_part
END LIBRARY
