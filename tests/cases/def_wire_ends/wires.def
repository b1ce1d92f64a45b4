VERSION 5.8 ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 6 ;
- covered_end ( u1 A ) ( u2 Y )
  + ROUTED M2 ( 46800 42003 ) ( 46740 * )
  NEW M2 ( 46800 42003 ) ( 46740 * ) ( 46737 * 0 ) ;
- covered_end_with_extension ( u3 A ) ( u4 Y )
  + ROUTED M3 ( 1000 2000 ) ( 1000 2400 ) ( 1000 2404 3 )
  NEW M2 ( 500 2000 ) ( 1000 * ) ;
- end_past_extension ( u5 A ) ( u6 Y )
  + ROUTED M2 ( 46800 42003 ) ( 46740 * ) ( 46720 * 0 ) ;
- end_after_via ( u7 A ) ( u8 Y )
  + ROUTED M2 ( 46800 42003 ) ( 46740 * ) M2_M1 ( 46737 * 0 ) ;
- two_point_path ( u9 A ) ( u10 Y )
  + ROUTED M2 ( 46740 42003 ) ( 46737 * 0 ) ;
- point_a_path_continues_from ( u11 A ) ( u12 Y )
  + ROUTED M2 ( 46800 42003 ) ( 46740 * ) ( 46737 * 0 ) ( 46737 42100 ) ;
END NETS
END DESIGN
