VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  FOREIGN handoff_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.8530 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.1 1 10.3 ;
    END
  END data_in
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.4221 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 2.2370 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Metal2 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 11.78 1 11.98 ;
    END
  END enable
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.7013 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 3.2930 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39 10.1 40 10.3 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  14 2 26 14 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  14 16 26 28 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 30 ;
  END
END handoff_case
END LIBRARY
