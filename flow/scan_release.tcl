# SCAN ENABLE TREE

# The scan_en buffers are held through global placement, which removes
# buffers. From here on the repairs may size them, because a buffer with 24
# loads at the east end broke the slew limit at the flops' SE pins once the
# wires were extracted.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "Scan release: $released scan_en buffers free for repair"
