# edits that the floorplan check must reject: one cluster loses its xor2,
# one nand2 is left movable and the spare flop's clock comes off the tie
set block [ord::get_db_block]

odb::dbInst_destroy [$block findInst spare_3_7_xor2_0]
[$block findInst spare_3_7_nand2_1] setPlacementStatus PLACED
[[$block findInst spare_3_7_sdff_0] findITerm CLK] disconnect
