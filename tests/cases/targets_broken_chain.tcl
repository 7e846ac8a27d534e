# Cut the scan input of the first flop on chain 0, as a stitch that lost a link would
set net [[[ord::get_db_block] findBTerm "$::env(SCAN_IN_BUS)\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
