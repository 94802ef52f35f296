# Picture of the cells in one window of a database, without wires, for the run records
# Usage: DB=path/6_cts.odb AREA="x0 y0 x1 y1" PNG=out.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/mouth_picture.tcl
read_db $::env(DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area $::env(AREA) -width 1600 $::env(PNG)
