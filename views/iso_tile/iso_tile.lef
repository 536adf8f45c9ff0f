VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO iso_tile
  FOREIGN iso_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 869.76 BY 434.7 ;
  PIN best_et[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  441.98 0 442.18 0.8 ;
    END
  END best_et[0]
  PIN best_et[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  480.38 0 480.58 0.8 ;
    END
  END best_et[10]
  PIN best_et[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  482.3 0 482.5 0.8 ;
    END
  END best_et[11]
  PIN best_et[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  515.9 0 516.1 0.8 ;
    END
  END best_et[12]
  PIN best_et[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  520.7 0 520.9 0.8 ;
    END
  END best_et[13]
  PIN best_et[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  522.62 0 522.82 0.8 ;
    END
  END best_et[14]
  PIN best_et[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  527.42 0 527.62 0.8 ;
    END
  END best_et[15]
  PIN best_et[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  529.34 0 529.54 0.8 ;
    END
  END best_et[16]
  PIN best_et[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  534.14 0 534.34 0.8 ;
    END
  END best_et[17]
  PIN best_et[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  536.06 0 536.26 0.8 ;
    END
  END best_et[18]
  PIN best_et[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  540.86 0 541.06 0.8 ;
    END
  END best_et[19]
  PIN best_et[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  446.78 0 446.98 0.8 ;
    END
  END best_et[1]
  PIN best_et[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  542.78 0 542.98 0.8 ;
    END
  END best_et[20]
  PIN best_et[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  547.58 0 547.78 0.8 ;
    END
  END best_et[21]
  PIN best_et[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  549.5 0 549.7 0.8 ;
    END
  END best_et[22]
  PIN best_et[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  554.3 0 554.5 0.8 ;
    END
  END best_et[23]
  PIN best_et[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  587.9 0 588.1 0.8 ;
    END
  END best_et[24]
  PIN best_et[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  589.82 0 590.02 0.8 ;
    END
  END best_et[25]
  PIN best_et[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  594.62 0 594.82 0.8 ;
    END
  END best_et[26]
  PIN best_et[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  596.54 0 596.74 0.8 ;
    END
  END best_et[27]
  PIN best_et[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  601.34 0 601.54 0.8 ;
    END
  END best_et[28]
  PIN best_et[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  603.26 0 603.46 0.8 ;
    END
  END best_et[29]
  PIN best_et[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  448.7 0 448.9 0.8 ;
    END
  END best_et[2]
  PIN best_et[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  608.06 0 608.26 0.8 ;
    END
  END best_et[30]
  PIN best_et[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  609.98 0 610.18 0.8 ;
    END
  END best_et[31]
  PIN best_et[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  614.78 0 614.98 0.8 ;
    END
  END best_et[32]
  PIN best_et[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  616.7 0 616.9 0.8 ;
    END
  END best_et[33]
  PIN best_et[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  621.5 0 621.7 0.8 ;
    END
  END best_et[34]
  PIN best_et[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  623.42 0 623.62 0.8 ;
    END
  END best_et[35]
  PIN best_et[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  657.02 0 657.22 0.8 ;
    END
  END best_et[36]
  PIN best_et[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  661.82 0 662.02 0.8 ;
    END
  END best_et[37]
  PIN best_et[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  663.74 0 663.94 0.8 ;
    END
  END best_et[38]
  PIN best_et[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  668.54 0 668.74 0.8 ;
    END
  END best_et[39]
  PIN best_et[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  453.5 0 453.7 0.8 ;
    END
  END best_et[3]
  PIN best_et[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  670.46 0 670.66 0.8 ;
    END
  END best_et[40]
  PIN best_et[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  675.26 0 675.46 0.8 ;
    END
  END best_et[41]
  PIN best_et[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  677.18 0 677.38 0.8 ;
    END
  END best_et[42]
  PIN best_et[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  681.98 0 682.18 0.8 ;
    END
  END best_et[43]
  PIN best_et[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  683.9 0 684.1 0.8 ;
    END
  END best_et[44]
  PIN best_et[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  688.7 0 688.9 0.8 ;
    END
  END best_et[45]
  PIN best_et[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  690.62 0 690.82 0.8 ;
    END
  END best_et[46]
  PIN best_et[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  695.42 0 695.62 0.8 ;
    END
  END best_et[47]
  PIN best_et[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  455.42 0 455.62 0.8 ;
    END
  END best_et[4]
  PIN best_et[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  460.22 0 460.42 0.8 ;
    END
  END best_et[5]
  PIN best_et[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  462.14 0 462.34 0.8 ;
    END
  END best_et[6]
  PIN best_et[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  466.94 0 467.14 0.8 ;
    END
  END best_et[7]
  PIN best_et[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  473.66 0 473.86 0.8 ;
    END
  END best_et[8]
  PIN best_et[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  475.58 0 475.78 0.8 ;
    END
  END best_et[9]
  PIN best_eta[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  489.02 0 489.22 0.8 ;
    END
  END best_eta[0]
  PIN best_eta[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  636.86 0 637.06 0.8 ;
    END
  END best_eta[10]
  PIN best_eta[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  641.66 0 641.86 0.8 ;
    END
  END best_eta[11]
  PIN best_eta[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  702.14 0 702.34 0.8 ;
    END
  END best_eta[12]
  PIN best_eta[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  704.06 0 704.26 0.8 ;
    END
  END best_eta[13]
  PIN best_eta[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  708.86 0 709.06 0.8 ;
    END
  END best_eta[14]
  PIN best_eta[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  710.78 0 710.98 0.8 ;
    END
  END best_eta[15]
  PIN best_eta[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  493.82 0 494.02 0.8 ;
    END
  END best_eta[1]
  PIN best_eta[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  495.74 0 495.94 0.8 ;
    END
  END best_eta[2]
  PIN best_eta[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  500.54 0 500.74 0.8 ;
    END
  END best_eta[3]
  PIN best_eta[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  561.02 0 561.22 0.8 ;
    END
  END best_eta[4]
  PIN best_eta[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  562.94 0 563.14 0.8 ;
    END
  END best_eta[5]
  PIN best_eta[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  567.74 0 567.94 0.8 ;
    END
  END best_eta[6]
  PIN best_eta[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  569.66 0 569.86 0.8 ;
    END
  END best_eta[7]
  PIN best_eta[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  630.14 0 630.34 0.8 ;
    END
  END best_eta[8]
  PIN best_eta[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  634.94 0 635.14 0.8 ;
    END
  END best_eta[9]
  PIN best_iso[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  487.1 0 487.3 0.8 ;
    END
  END best_iso[0]
  PIN best_iso[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  556.22 0 556.42 0.8 ;
    END
  END best_iso[1]
  PIN best_iso[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  628.22 0 628.42 0.8 ;
    END
  END best_iso[2]
  PIN best_iso[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  697.34 0 697.54 0.8 ;
    END
  END best_iso[3]
  PIN best_phi[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.46 0 502.66 0.8 ;
    END
  END best_phi[0]
  PIN best_phi[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  650.3 0 650.5 0.8 ;
    END
  END best_phi[10]
  PIN best_phi[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  655.1 0 655.3 0.8 ;
    END
  END best_phi[11]
  PIN best_phi[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  715.58 0 715.78 0.8 ;
    END
  END best_phi[12]
  PIN best_phi[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  717.5 0 717.7 0.8 ;
    END
  END best_phi[13]
  PIN best_phi[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  722.3 0 722.5 0.8 ;
    END
  END best_phi[14]
  PIN best_phi[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  724.22 0 724.42 0.8 ;
    END
  END best_phi[15]
  PIN best_phi[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  507.26 0 507.46 0.8 ;
    END
  END best_phi[1]
  PIN best_phi[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  509.18 0 509.38 0.8 ;
    END
  END best_phi[2]
  PIN best_phi[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.98 0 514.18 0.8 ;
    END
  END best_phi[3]
  PIN best_phi[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  574.46 0 574.66 0.8 ;
    END
  END best_phi[4]
  PIN best_phi[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  576.38 0 576.58 0.8 ;
    END
  END best_phi[5]
  PIN best_phi[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  581.18 0 581.38 0.8 ;
    END
  END best_phi[6]
  PIN best_phi[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  583.1 0 583.3 0.8 ;
    END
  END best_phi[7]
  PIN best_phi[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  643.58 0 643.78 0.8 ;
    END
  END best_phi[8]
  PIN best_phi[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  648.38 0 648.58 0.8 ;
    END
  END best_phi[9]
  PIN best_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  440.06 0 440.26 0.8 ;
    END
  END best_valid
  PIN cfg_ratio[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  382.46 0 382.66 0.8 ;
    END
  END cfg_ratio[0]
  PIN cfg_ratio[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  380.54 0 380.74 0.8 ;
    END
  END cfg_ratio[1]
  PIN cfg_ratio[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  375.74 0 375.94 0.8 ;
    END
  END cfg_ratio[2]
  PIN cfg_ratio[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  373.82 0 374.02 0.8 ;
    END
  END cfg_ratio[3]
  PIN cfg_ratio[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  369.02 0 369.22 0.8 ;
    END
  END cfg_ratio[4]
  PIN cfg_ratio[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  367.1 0 367.3 0.8 ;
    END
  END cfg_ratio[5]
  PIN cfg_threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  414.14 0 414.34 0.8 ;
    END
  END cfg_threshold[0]
  PIN cfg_threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  409.34 0 409.54 0.8 ;
    END
  END cfg_threshold[1]
  PIN cfg_threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  407.42 0 407.62 0.8 ;
    END
  END cfg_threshold[2]
  PIN cfg_threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  402.62 0 402.82 0.8 ;
    END
  END cfg_threshold[3]
  PIN cfg_threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  395.9 0 396.1 0.8 ;
    END
  END cfg_threshold[4]
  PIN cfg_threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  393.98 0 394.18 0.8 ;
    END
  END cfg_threshold[5]
  PIN cfg_threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  389.18 0 389.38 0.8 ;
    END
  END cfg_threshold[6]
  PIN cfg_threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  387.26 0 387.46 0.8 ;
    END
  END cfg_threshold[7]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  434.78 0 434.98 0.8 ;
    END
  END clk
  PIN row_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  8.06 0 8.26 0.8 ;
    END
  END row_data[0]
  PIN row_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  680.06 0 680.26 0.8 ;
    END
  END row_data[100]
  PIN row_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  686.78 0 686.98 0.8 ;
    END
  END row_data[101]
  PIN row_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  693.5 0 693.7 0.8 ;
    END
  END row_data[102]
  PIN row_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  700.22 0 700.42 0.8 ;
    END
  END row_data[103]
  PIN row_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  706.94 0 707.14 0.8 ;
    END
  END row_data[104]
  PIN row_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  713.66 0 713.86 0.8 ;
    END
  END row_data[105]
  PIN row_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  720.38 0 720.58 0.8 ;
    END
  END row_data[106]
  PIN row_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.1 0 727.3 0.8 ;
    END
  END row_data[107]
  PIN row_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  733.82 0 734.02 0.8 ;
    END
  END row_data[108]
  PIN row_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  740.54 0 740.74 0.8 ;
    END
  END row_data[109]
  PIN row_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  75.26 0 75.46 0.8 ;
    END
  END row_data[10]
  PIN row_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  747.26 0 747.46 0.8 ;
    END
  END row_data[110]
  PIN row_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.98 0 754.18 0.8 ;
    END
  END row_data[111]
  PIN row_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  760.7 0 760.9 0.8 ;
    END
  END row_data[112]
  PIN row_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  767.42 0 767.62 0.8 ;
    END
  END row_data[113]
  PIN row_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  774.14 0 774.34 0.8 ;
    END
  END row_data[114]
  PIN row_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  780.86 0 781.06 0.8 ;
    END
  END row_data[115]
  PIN row_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  787.58 0 787.78 0.8 ;
    END
  END row_data[116]
  PIN row_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  794.3 0 794.5 0.8 ;
    END
  END row_data[117]
  PIN row_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  801.02 0 801.22 0.8 ;
    END
  END row_data[118]
  PIN row_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  807.74 0 807.94 0.8 ;
    END
  END row_data[119]
  PIN row_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  81.98 0 82.18 0.8 ;
    END
  END row_data[11]
  PIN row_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  814.46 0 814.66 0.8 ;
    END
  END row_data[120]
  PIN row_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  821.18 0 821.38 0.8 ;
    END
  END row_data[121]
  PIN row_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  827.9 0 828.1 0.8 ;
    END
  END row_data[122]
  PIN row_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  834.62 0 834.82 0.8 ;
    END
  END row_data[123]
  PIN row_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  841.34 0 841.54 0.8 ;
    END
  END row_data[124]
  PIN row_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  848.06 0 848.26 0.8 ;
    END
  END row_data[125]
  PIN row_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  854.78 0 854.98 0.8 ;
    END
  END row_data[126]
  PIN row_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  861.5 0 861.7 0.8 ;
    END
  END row_data[127]
  PIN row_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  88.7 0 88.9 0.8 ;
    END
  END row_data[12]
  PIN row_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  95.42 0 95.62 0.8 ;
    END
  END row_data[13]
  PIN row_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  102.14 0 102.34 0.8 ;
    END
  END row_data[14]
  PIN row_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  108.86 0 109.06 0.8 ;
    END
  END row_data[15]
  PIN row_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  115.58 0 115.78 0.8 ;
    END
  END row_data[16]
  PIN row_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  122.3 0 122.5 0.8 ;
    END
  END row_data[17]
  PIN row_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  129.02 0 129.22 0.8 ;
    END
  END row_data[18]
  PIN row_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  135.74 0 135.94 0.8 ;
    END
  END row_data[19]
  PIN row_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  14.78 0 14.98 0.8 ;
    END
  END row_data[1]
  PIN row_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  142.46 0 142.66 0.8 ;
    END
  END row_data[20]
  PIN row_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  149.18 0 149.38 0.8 ;
    END
  END row_data[21]
  PIN row_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  155.9 0 156.1 0.8 ;
    END
  END row_data[22]
  PIN row_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  162.62 0 162.82 0.8 ;
    END
  END row_data[23]
  PIN row_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  169.34 0 169.54 0.8 ;
    END
  END row_data[24]
  PIN row_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  176.06 0 176.26 0.8 ;
    END
  END row_data[25]
  PIN row_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  182.78 0 182.98 0.8 ;
    END
  END row_data[26]
  PIN row_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  189.5 0 189.7 0.8 ;
    END
  END row_data[27]
  PIN row_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  196.22 0 196.42 0.8 ;
    END
  END row_data[28]
  PIN row_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  202.94 0 203.14 0.8 ;
    END
  END row_data[29]
  PIN row_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21.5 0 21.7 0.8 ;
    END
  END row_data[2]
  PIN row_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  209.66 0 209.86 0.8 ;
    END
  END row_data[30]
  PIN row_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  216.38 0 216.58 0.8 ;
    END
  END row_data[31]
  PIN row_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  223.1 0 223.3 0.8 ;
    END
  END row_data[32]
  PIN row_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  229.82 0 230.02 0.8 ;
    END
  END row_data[33]
  PIN row_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  236.54 0 236.74 0.8 ;
    END
  END row_data[34]
  PIN row_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  243.26 0 243.46 0.8 ;
    END
  END row_data[35]
  PIN row_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  249.98 0 250.18 0.8 ;
    END
  END row_data[36]
  PIN row_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  256.7 0 256.9 0.8 ;
    END
  END row_data[37]
  PIN row_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  263.42 0 263.62 0.8 ;
    END
  END row_data[38]
  PIN row_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  270.14 0 270.34 0.8 ;
    END
  END row_data[39]
  PIN row_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  28.22 0 28.42 0.8 ;
    END
  END row_data[3]
  PIN row_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  276.86 0 277.06 0.8 ;
    END
  END row_data[40]
  PIN row_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  283.58 0 283.78 0.8 ;
    END
  END row_data[41]
  PIN row_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  290.3 0 290.5 0.8 ;
    END
  END row_data[42]
  PIN row_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  297.02 0 297.22 0.8 ;
    END
  END row_data[43]
  PIN row_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  303.74 0 303.94 0.8 ;
    END
  END row_data[44]
  PIN row_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  310.46 0 310.66 0.8 ;
    END
  END row_data[45]
  PIN row_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  317.18 0 317.38 0.8 ;
    END
  END row_data[46]
  PIN row_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  323.9 0 324.1 0.8 ;
    END
  END row_data[47]
  PIN row_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  330.62 0 330.82 0.8 ;
    END
  END row_data[48]
  PIN row_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  337.34 0 337.54 0.8 ;
    END
  END row_data[49]
  PIN row_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  34.94 0 35.14 0.8 ;
    END
  END row_data[4]
  PIN row_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  344.06 0 344.26 0.8 ;
    END
  END row_data[50]
  PIN row_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  350.78 0 350.98 0.8 ;
    END
  END row_data[51]
  PIN row_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  357.5 0 357.7 0.8 ;
    END
  END row_data[52]
  PIN row_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  364.22 0 364.42 0.8 ;
    END
  END row_data[53]
  PIN row_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  370.94 0 371.14 0.8 ;
    END
  END row_data[54]
  PIN row_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  377.66 0 377.86 0.8 ;
    END
  END row_data[55]
  PIN row_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  384.38 0 384.58 0.8 ;
    END
  END row_data[56]
  PIN row_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  391.1 0 391.3 0.8 ;
    END
  END row_data[57]
  PIN row_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  397.82 0 398.02 0.8 ;
    END
  END row_data[58]
  PIN row_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  404.54 0 404.74 0.8 ;
    END
  END row_data[59]
  PIN row_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  41.66 0 41.86 0.8 ;
    END
  END row_data[5]
  PIN row_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  411.26 0 411.46 0.8 ;
    END
  END row_data[60]
  PIN row_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  417.98 0 418.18 0.8 ;
    END
  END row_data[61]
  PIN row_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  424.7 0 424.9 0.8 ;
    END
  END row_data[62]
  PIN row_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  431.42 0 431.62 0.8 ;
    END
  END row_data[63]
  PIN row_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  438.14 0 438.34 0.8 ;
    END
  END row_data[64]
  PIN row_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  444.86 0 445.06 0.8 ;
    END
  END row_data[65]
  PIN row_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  451.58 0 451.78 0.8 ;
    END
  END row_data[66]
  PIN row_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  458.3 0 458.5 0.8 ;
    END
  END row_data[67]
  PIN row_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  465.02 0 465.22 0.8 ;
    END
  END row_data[68]
  PIN row_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  471.74 0 471.94 0.8 ;
    END
  END row_data[69]
  PIN row_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  48.38 0 48.58 0.8 ;
    END
  END row_data[6]
  PIN row_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  478.46 0 478.66 0.8 ;
    END
  END row_data[70]
  PIN row_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  485.18 0 485.38 0.8 ;
    END
  END row_data[71]
  PIN row_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  491.9 0 492.1 0.8 ;
    END
  END row_data[72]
  PIN row_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  498.62 0 498.82 0.8 ;
    END
  END row_data[73]
  PIN row_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  505.34 0 505.54 0.8 ;
    END
  END row_data[74]
  PIN row_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  512.06 0 512.26 0.8 ;
    END
  END row_data[75]
  PIN row_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  518.78 0 518.98 0.8 ;
    END
  END row_data[76]
  PIN row_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  525.5 0 525.7 0.8 ;
    END
  END row_data[77]
  PIN row_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  532.22 0 532.42 0.8 ;
    END
  END row_data[78]
  PIN row_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  538.94 0 539.14 0.8 ;
    END
  END row_data[79]
  PIN row_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  55.1 0 55.3 0.8 ;
    END
  END row_data[7]
  PIN row_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  545.66 0 545.86 0.8 ;
    END
  END row_data[80]
  PIN row_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  552.38 0 552.58 0.8 ;
    END
  END row_data[81]
  PIN row_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  559.1 0 559.3 0.8 ;
    END
  END row_data[82]
  PIN row_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  565.82 0 566.02 0.8 ;
    END
  END row_data[83]
  PIN row_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  572.54 0 572.74 0.8 ;
    END
  END row_data[84]
  PIN row_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  579.26 0 579.46 0.8 ;
    END
  END row_data[85]
  PIN row_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  585.98 0 586.18 0.8 ;
    END
  END row_data[86]
  PIN row_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  592.7 0 592.9 0.8 ;
    END
  END row_data[87]
  PIN row_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  599.42 0 599.62 0.8 ;
    END
  END row_data[88]
  PIN row_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  606.14 0 606.34 0.8 ;
    END
  END row_data[89]
  PIN row_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 0 62.02 0.8 ;
    END
  END row_data[8]
  PIN row_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  612.86 0 613.06 0.8 ;
    END
  END row_data[90]
  PIN row_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  619.58 0 619.78 0.8 ;
    END
  END row_data[91]
  PIN row_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  626.3 0 626.5 0.8 ;
    END
  END row_data[92]
  PIN row_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  633.02 0 633.22 0.8 ;
    END
  END row_data[93]
  PIN row_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  639.74 0 639.94 0.8 ;
    END
  END row_data[94]
  PIN row_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  646.46 0 646.66 0.8 ;
    END
  END row_data[95]
  PIN row_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  653.18 0 653.38 0.8 ;
    END
  END row_data[96]
  PIN row_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  659.9 0 660.1 0.8 ;
    END
  END row_data[97]
  PIN row_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  666.62 0 666.82 0.8 ;
    END
  END row_data[98]
  PIN row_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  673.34 0 673.54 0.8 ;
    END
  END row_data[99]
  PIN row_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  68.54 0 68.74 0.8 ;
    END
  END row_data[9]
  PIN row_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  422.78 0 422.98 0.8 ;
    END
  END row_first
  PIN row_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  427.58 0 427.78 0.8 ;
    END
  END row_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  429.5 0 429.7 0.8 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  420.86 0 421.06 0.8 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  112.22 0 112.42 0.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.34 0 469.54 0.8 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  400.22 0 400.42 0.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  757.34 0 757.54 0.8 ;
    END
  END scan_out[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  416.06 0 416.26 0.8 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  4.8 398.68 864.96 402.68 ;
        RECT  4.8 323.08 864.96 327.08 ;
        RECT  4.8 247.48 864.96 251.48 ;
        RECT  4.8 171.88 864.96 175.88 ;
        RECT  4.8 96.28 864.96 100.28 ;
        RECT  4.8 20.68 864.96 24.68 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  4.8 360.88 864.96 364.88 ;
        RECT  4.8 285.28 864.96 289.28 ;
        RECT  4.8 209.68 864.96 213.68 ;
        RECT  4.8 134.08 864.96 138.08 ;
        RECT  4.8 58.48 864.96 62.48 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  4.175 0 865.585 431.14 ;
    LAYER Metal2 ;
     RECT  4.175 0 865.585 431.14 ;
    LAYER Metal3 ;
     RECT  4.175 0 865.585 431.14 ;
    LAYER Metal4 ;
     RECT  4.175 0 865.585 431.14 ;
    LAYER Metal5 ;
     RECT  4.175 0 865.585 431.14 ;
  END
END iso_tile
END LIBRARY
