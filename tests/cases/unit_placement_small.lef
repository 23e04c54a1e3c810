VERSION 5.8 ;
SITE core
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END core

MACRO INV
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INV

MACRO DFF
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFF

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 1.000 BY 1.000 ;
END TAP

MACRO RAM
  CLASS BLOCK ;
  SIZE 6.000 BY 4.000 ;
  PIN A
    DIRECTION INPUT ;
  END A
END RAM

END LIBRARY
