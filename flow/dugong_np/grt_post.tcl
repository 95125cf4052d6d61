# dugong_np after global routing

# Give the tile its BLOCK type back before the database is written
[[ord::get_db] findMaster np_tile] setType BLOCK
