VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN two_wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
PINS 20 ;
    - a_bottom + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 5000 10000 ) N ;
    - a_top + NET a + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 5000 110000 ) N ;
    - b_bottom + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 5620 10000 ) N ;
    - b_top + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 5620 110000 ) N ;
    - c_bottom + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 12000 10000 ) N ;
    - c_top + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 12000 110000 ) N ;
    - d_bottom + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 13250 10000 ) N ;
    - d_top + NET d + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 13250 110000 ) N ;
    - e_bottom + NET e + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 20000 130000 ) N ;
    - e_top + NET e + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 120000 130000 ) N ;
    - f_bottom + NET f + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 20000 130520 ) N ;
    - f_top + NET f + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 120000 130520 ) N ;
    - g_bottom + NET g + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 40000 10000 ) N ;
    - g_top + NET g + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 40000 110000 ) N ;
    - h_bottom + NET h + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 44920 10000 ) N ;
    - h_top + NET h + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 44920 110000 ) N ;
    - i_bottom + NET i + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 70000 10000 ) N ;
    - i_top + NET i + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 70000 110000 ) N ;
    - j_bottom + NET j + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 84760 10000 ) N ;
    - j_top + NET j + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 84760 110000 ) N ;
END PINS
NETS 10 ;
    - a ( PIN a_bottom ) ( PIN a_top ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 10000 ) ( * 110000 ) ;
    - b ( PIN b_bottom ) ( PIN b_top ) + USE SIGNAL
      + ROUTED Metal2 ( 5620 10000 ) ( * 110000 ) ;
    - c ( PIN c_bottom ) ( PIN c_top ) + USE SIGNAL
      + ROUTED Metal2 ( 12000 10000 ) ( * 110000 ) ;
    - d ( PIN d_bottom ) ( PIN d_top ) + USE SIGNAL
      + ROUTED Metal2 ( 13250 10000 ) ( * 110000 ) ;
    - e ( PIN e_bottom ) ( PIN e_top ) + USE SIGNAL
      + ROUTED Metal1 ( 20000 130000 ) ( 120000 * ) ;
    - f ( PIN f_bottom ) ( PIN f_top ) + USE SIGNAL
      + ROUTED Metal1 ( 20000 130520 ) ( 120000 * ) ;
    - g ( PIN g_bottom ) ( PIN g_top ) + USE SIGNAL
      + ROUTED TopMetal1 ( 40000 10000 ) ( * 110000 ) ;
    - h ( PIN h_bottom ) ( PIN h_top ) + USE SIGNAL
      + ROUTED TopMetal1 ( 44920 10000 ) ( * 110000 ) ;
    - i ( PIN i_bottom ) ( PIN i_top ) + USE SIGNAL
      + ROUTED TopMetal1 ( 70000 10000 ) ( * 110000 ) ;
    - j ( PIN j_bottom ) ( PIN j_top ) + USE SIGNAL
      + ROUTED TopMetal1 ( 84760 10000 ) ( * 110000 ) ;
END NETS
END DESIGN
