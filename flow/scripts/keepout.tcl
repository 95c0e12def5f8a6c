# Rows under the macros and a narrow halo around them are removed, so no cell sits against a macro.
set halo $::env(HACC_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
