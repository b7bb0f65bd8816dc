VERSION 5.8 ;
DESIGN osf_top ;
END DESIGN
