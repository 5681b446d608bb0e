# The router counts the violations of the layout as it stands, and routes nothing.
detailed_route -check_only -output_drc $::eco_check_file
