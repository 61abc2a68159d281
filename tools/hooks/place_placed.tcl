# the router's own account of each failing register before setup repair: logic, wire or skew
report_failing_paths -format tsv -max_count 400 -file $::report_dir/failing_paths_placed.tsv
