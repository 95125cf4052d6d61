# dugong_np strap geometry

# VDD and VSS straps alternate at half the pitch, from the offset on (um).
set straps {
    M5 {width 0.12  pitch 5.4  offset 1.35}
    M6 {width 0.288 pitch 5.4  offset 1.35}
    M7 {width 0.544 pitch 10.8 offset 2.7}
    M8 {width 2.0   pitch 6.4  offset 1.6}
    M9 {width 2.0   pitch 6.4  offset 1.6}
}
