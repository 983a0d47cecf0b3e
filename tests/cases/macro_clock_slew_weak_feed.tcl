# Port 3's map SRAM fed by the weakest RVT buffer in place of its BUFx4.
set feed [[ord::get_db_block] findInst clock_sram_4]
$feed swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
