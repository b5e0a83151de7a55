VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inputs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - track.beat_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - cluster.beat_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - feedthrough.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - port_hold1 HB4xp67_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 10000 ) N ;
    - clu_valid + NET clu_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 30000 ) N ;
    - ft_in[0] + NET ft_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 0 50000 ) N ;
END PINS
NETS 5 ;
    - trk_valid ( PIN trk_valid ) ( port_hold1 A ) + USE SIGNAL ;
    - held ( port_hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - held_again ( hold2 Y ) ( track.beat_valid$_DFF_P_ D ) + USE SIGNAL ;
    - clu_valid ( PIN clu_valid ) ( cluster.beat_valid$_DFF_P_ D ) + USE SIGNAL ;
    - ft_in[0] ( PIN ft_in[0] ) ( feedthrough.valid$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
