# A hand-off transform that copies the block's constraint text unchanged,
# as the view stage once did, which the check must fail.
proc handoff_sdc_text {text origin} {
  return $text
}
