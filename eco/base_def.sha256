b36c660cbc42161cb69907b1cf12cb5148ea3a36b2996912b16484c0c17f8cd5  build/mcr/final/mcr.def
