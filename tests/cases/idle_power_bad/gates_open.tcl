# every clock gate held open through the idle window, as if no gate ever closed
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set_power_activity -pins [get_pins [get_full_name $gate]/ENA] -density 0 -duty 1
}
