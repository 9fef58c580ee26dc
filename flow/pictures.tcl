# Layout pictures of the routed block, from the global route's database: cell density and congestion
source $::env(FLOW_DIR)/settings.tcl
read_views
read_db $out/6_groute.odb
source $::env(FLOW_DIR)/picture.tcl

write_shapes $out/reports/shapes.txt
write_density $out/reports/6_density.csv 13.8
write_congestion $out/reports/6_congestion.csv {met1 met2 met3 met4}

# The density excludes fillers and decap, which the detailed-route stage adds after this database.
set title [expr {[info exists ::env(PICTURE_RUN)] ? "run $::env(PICTURE_RUN), " : ""}]
exec python3 $::env(FLOW_DIR)/picture.py $out/reports/6_density.csv $out/reports/shapes.txt \
    $out/reports/6_density.png "${title}placed cell density" 100
exec python3 $::env(FLOW_DIR)/picture.py $out/reports/6_congestion.csv $out/reports/shapes.txt \
    $out/reports/6_congestion.png "${title}global-route usage, worst signal layer" 100
