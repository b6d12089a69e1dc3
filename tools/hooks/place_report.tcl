# Where each failing register's time goes: logic, wire or skew.
report_failing_paths -format tsv -max_count 200 -file $::out/5_place.failing.tsv
