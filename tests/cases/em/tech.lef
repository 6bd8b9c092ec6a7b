# Three metals and two cut layers with DC limits in the form of the IHP SG13G2 LEF. Metal2 and Via2 carry
# tables, so that the width and cut-area lookups are exercised.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.005 ;

PROPERTYDEFINITIONS
  LAYER routingPitch REAL ;
END PROPERTYDEFINITIONS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.16 ;
  SPACING 0.18 ;
  RESISTANCE RPERSQ 0.135 ;
  DCCURRENTDENSITY AVERAGE 1 ; # mA/um
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
  SPACING 0.22 ;
  RESISTANCE 20 ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
  SPACING 0.21 ;
  RESISTANCE RPERSQ 0.103 ;
  DCCURRENTDENSITY AVERAGE
    WIDTH 0.2 1.0 4.0 ;
    TABLEENTRIES 2.2 2.0 1.8 ;
  ACCURRENTDENSITY RMS
    FREQUENCY 1 100 ;
    TABLEENTRIES 5 4 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  WIDTH 0.19 ;
  SPACING 0.22 ;
  RESISTANCE 20 ;
  DCCURRENTDENSITY AVERAGE
    CUTAREA 0.0361 0.1 ;
    TABLEENTRIES 0.4 0.6 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.2 ;
  SPACING 0.21 ;
  RESISTANCE RPERSQ 0.103 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal3

VIA Via1_2cut DEFAULT
  LAYER Metal1 ;
    RECT -0.5 -0.2 0.5 0.2 ;
  LAYER Via1 ;
    RECT -0.4 -0.095 -0.21 0.095 ;
    RECT 0.21 -0.095 0.4 0.095 ;
  LAYER Metal2 ;
    RECT -0.5 -0.2 0.5 0.2 ;
END Via1_2cut

VIA Via2_1cut DEFAULT
  LAYER Metal2 ;
    RECT -0.2 -0.2 0.2 0.2 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.2 -0.2 0.2 0.2 ;
END Via2_1cut

END LIBRARY
