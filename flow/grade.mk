# Speed grades

# One layout serves two speed grades of the block: 1.0 GHz (1000 ps) and
# 1.1 GHz (909 ps). Synthesis and layout build for the faster one, so that
# the constraints of both hold on the same database; sign-off and the
# project's own checks then judge it at each grade.
FLOW_PERIOD := 909

# The grades that sign-off judges: name, then the period in ps. The name is
# the suffix of the grade's sign-off configurations and output folders.
GRADES := 1p0ghz:1000 1p1ghz:909
