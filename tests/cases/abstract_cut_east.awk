# Cuts every obstruction of an abstract LEF back 5 um from its east end: the slice's routing near
# its east edge is then uncovered, and abstract_cover.py must fail.
/^ *OBS *$/ { in_obs = 1 }
in_obs && /^ *END *$/ { in_obs = 0 }
in_obs && $1 == "RECT" { $4 = $4 - 5.0; print "    " $0; next }
{ print }
