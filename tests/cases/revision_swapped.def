VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scafell_bb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4328000 2164000 ) ;
COMPONENTS 12 ;
    - _15723_ sg13g2_a22oi_1 + PLACED ( 2261280 1795500 ) S ;
    - _15744_ sg13g2_a22oi_1 + PLACED ( 2255520 1795500 ) FS ;
    - _15765_ sg13g2_a22oi_1 + PLACED ( 2259360 1787940 ) FS ;
    - _15785_ sg13g2_a22oi_1 + PLACED ( 2260800 1784160 ) N ;
    - u_regs.u_revision.u_tiehi_0 sg13g2_tiehi + FIXED ( 2251680 1791720 ) N ;
    - u_regs.u_revision.u_tiehi_1 sg13g2_tiehi + FIXED ( 2255520 1791720 ) N ;
    - u_regs.u_revision.u_tiehi_2 sg13g2_tiehi + FIXED ( 2259360 1791720 ) N ;
    - u_regs.u_revision.u_tiehi_3 sg13g2_tiehi + FIXED ( 2263200 1791720 ) N ;
    - u_regs.u_revision.u_tielo_0 sg13g2_tielo + FIXED ( 2253600 1791720 ) N ;
    - u_regs.u_revision.u_tielo_1 sg13g2_tielo + FIXED ( 2257440 1791720 ) N ;
    - u_regs.u_revision.u_tielo_2 sg13g2_tielo + FIXED ( 2261280 1791720 ) N ;
    - u_regs.u_revision.u_tielo_3 sg13g2_tielo + FIXED ( 2265120 1791720 ) N ;
END COMPONENTS
NETS 8 ;
    - _15161_ ( u_regs.u_revision.u_tiehi_3 L_HI ) ;
    - _15162_ ( u_regs.u_revision.u_tiehi_0 L_HI ) ;
    - _15163_ ( u_regs.u_revision.u_tiehi_2 L_HI ) ;
    - _15164_ ( u_regs.u_revision.u_tiehi_1 L_HI ) ;
    - u_regs.u_revision.revision\[0\] ( u_regs.u_revision.u_tielo_0 L_LO ) ( _15723_ A2 ) ;
    - u_regs.u_revision.revision\[1\] ( u_regs.u_revision.u_tielo_1 L_LO ) ( _15744_ A2 ) ;
    - u_regs.u_revision.revision\[2\] ( u_regs.u_revision.u_tielo_2 L_LO ) ( _15765_ B2 ) ;
    - u_regs.u_revision.revision\[3\] ( u_regs.u_revision.u_tielo_3 L_LO ) ( _15785_ A2 ) ;
END NETS
END DESIGN
