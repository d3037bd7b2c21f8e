# frames whose covariance terms start just below 128 col², with the accumulator
# sums of each marking (G then H) and the packet words 1 to 5 that are due

ROWS = {"ROWS": 511, "RMIN": 1, "RMAX": 511}

FIRST = {
    "settings": {"INIT_HEADING": 0x0003_0000, "KAL_P0_OFFSET": 0x0000_0100,
                 "KAL_P0_HEADING": 0x0000_0100, "KAL_P0_WIDTH": 0x0000_0100,
                 "KAL_P0_CURV": 0x7FFF_0000, "KAL_P0_RATE": 0x7FFF_0000},
    "sums": [
        {"G": [42794287104, 6144, 14208508714, -186048, 8490447337, -369326, 6039489295],
         "H": [8943840133120, -43199427072, 2969517868842, -26076784352]},
        {"G": [42796580864, 102144, 14208542313, -239886, 8490285415, -415546, 6039336050],
         "H": [13223977484288, -43170704384, 4390380541010, -26112977936]},
    ],
    "packet": [0xFFFF_FFFC, 0x0003_0003, 0xFFFF_F745, 0x0000_2A54, 0x0064_0000],
}

SECOND = {
    "settings": {"INIT_HEADING": 0x0003_0000, "KAL_P0_OFFSET": 0x0000_0001,
                 "KAL_P0_HEADING": 0x7FFF_FFFF, "KAL_P0_WIDTH": 0x0000_0001,
                 "KAL_P0_CURV": 0x7FFF_FFFF, "KAL_P0_RATE": 0x7FFF_FFFF},
    "sums": [
        {"G": [42795270144, 122880, 14209033126, -492598, 8490803536, -636761, 6039736315],
         "H": [8944040804352, -43178097152, 2969627394948, -26142978629]},
        {"G": [42795335680, -1438720, 14208251700, -1333543, 8490200747, -1179980, 6039307654],
         "H": [13223597506560, -43645316096, 4390292777850, -26449825291]},
    ],
    "packet": [0x0000_0000, 0x0003_1FF6, 0xFFFF_C732, 0x0000_8F9A, 0x0064_0000],
}


def frame_sums(case):
    return [dict(marking, **ROWS) for marking in case["sums"]]
