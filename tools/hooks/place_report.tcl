# the router's own account of each failing register after setup repair
report_failing_paths -format tsv -max_count 400 -file $::report_dir/failing_paths.tsv
