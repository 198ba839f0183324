# the object finder's input budget moved off the routed tree's arrival, which the
# read-back of the constraints must reject
/of_\*\]$/s/-max [0-9.]*/-max 9.0000/
