// compare: win_data with win_valid
// differs: win_data_n
