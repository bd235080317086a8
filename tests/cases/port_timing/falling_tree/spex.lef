VERSION 5.8 ;
MACRO spex
  PIN core_clk
    USE CLOCK ;
  END core_clk
  PIN eg_tready
    USE SIGNAL ;
  END eg_tready
  PIN eg_tlast
    USE SIGNAL ;
  END eg_tlast
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END spex
END LIBRARY
