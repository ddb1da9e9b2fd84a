# options of the router's own, by the flow's use of them
set router_options {
  setup_repair_failing_paths {-few_cells}
}
