VERSION 5.8 ;
DESIGN bolster_pfl ;
COMPONENTS 6 ;
- port_hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- scan_in_hold_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
