# A spare NAND2 made twice as strong, as a repair step would size it. The
# database refuses to change a cell that is kept from repair, so the mark is
# lifted for the swap and set again.
set inst [[ord::get_db_block] findInst spare_c37_nand2_1]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
$inst setDoNotTouch 1
