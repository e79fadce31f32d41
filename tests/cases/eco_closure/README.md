Reports of the top's ECO rounds in the form that flow/cluster_report.tcl
writes, for `make eco-closure-rejects`: the first closes at a margin of
1.0 ps, the second misses it on hold, the third on setup and hold (the
figures of the first round of run "clean rebuild"), and the fourth has a
setup line that cannot be parsed.
