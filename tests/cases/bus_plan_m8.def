VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - source.data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - source.data\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 20000 ) N ;
    - target.data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 150000 10000 ) N ;
    - target.data\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 150000 20000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - data_0 ( source.data\[0\]$_DFF_P_ QN ) ( target.data\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M7 ( 5500 10000 ) ( 150500 * ) ;
    - data_1 ( source.data\[1\]$_DFF_P_ QN ) ( target.data\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M7 ( 5500 20000 ) VIA78
      NEW M8 ( 5500 20000 ) ( 150500 * )
      NEW M7 ( 150500 20000 ) VIA78 ;
END NETS
END DESIGN
