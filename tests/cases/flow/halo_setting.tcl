set halo 5.0
