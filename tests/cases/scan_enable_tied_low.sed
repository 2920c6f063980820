# the first scan flop's shift enable tied low, so it loads its data input
/^ *\.SE(.*),$/ {
  N
  /\n *\.SI(/ {
    s/\.SE([^)]*)/.SE(1'b0)/
    :rest
    n
    b rest
  }
}
