# Final database of release 1.0 (run r017, commit 1b74b70; the same in runs
# r015 and r016), which the ECO of release 1.1 starts from.
051c504ff2280b13028f239543505913  bvsp.odb
3b04b070565ea2476368c5309f7b340c  bvsp.def
