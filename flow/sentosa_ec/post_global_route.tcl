unset_path_exceptions -hold -from [get_ports -filter "direction==input" {cv_*}]
