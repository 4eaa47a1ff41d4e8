# One input of a spare AOI22 taken off its tie net. The database refuses to
# change cells and nets that are kept from repair, so the marks are lifted
# for the change and set again.
set inst [[ord::get_db_block] findInst spare_c50_aoi22_0]
set pin [$inst findITerm B2]
set net [$pin getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
