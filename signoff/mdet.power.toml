# ============================================================================
# mdet.power.toml
# Supply feed points, written by flow/power_sources.tcl
# ============================================================================

[power]
sources.VDD = [
  ["M9", 10.940, 8.540],
  ["M9", 10.940, 48.540],
  ["M9", 10.940, 88.540],
  ["M9", 10.940, 128.540],
  ["M9", 10.940, 168.540],
  ["M9", 10.940, 208.540],
  ["M9", 10.940, 248.540],
  ["M9", 10.940, 288.540],
  ["M9", 50.940, 8.540],
  ["M9", 50.940, 48.540],
  ["M9", 50.940, 88.540],
  ["M9", 50.940, 128.540],
  ["M9", 50.940, 168.540],
  ["M9", 50.940, 208.540],
  ["M9", 50.940, 248.540],
  ["M9", 50.940, 288.540],
  ["M9", 90.940, 8.540],
  ["M9", 90.940, 48.540],
  ["M9", 90.940, 88.540],
  ["M9", 90.940, 128.540],
  ["M9", 90.940, 168.540],
  ["M9", 90.940, 208.540],
  ["M9", 90.940, 248.540],
  ["M9", 90.940, 288.540],
  ["M9", 130.940, 8.540],
  ["M9", 130.940, 48.540],
  ["M9", 130.940, 88.540],
  ["M9", 130.940, 128.540],
  ["M9", 130.940, 168.540],
  ["M9", 130.940, 208.540],
  ["M9", 130.940, 248.540],
  ["M9", 130.940, 288.540],
  ["M9", 170.940, 8.540],
  ["M9", 170.940, 48.540],
  ["M9", 170.940, 88.540],
  ["M9", 170.940, 128.540],
  ["M9", 170.940, 168.540],
  ["M9", 170.940, 208.540],
  ["M9", 170.940, 248.540],
  ["M9", 170.940, 288.540],
  ["M9", 210.940, 8.540],
  ["M9", 210.940, 48.540],
  ["M9", 210.940, 88.540],
  ["M9", 210.940, 128.540],
  ["M9", 210.940, 168.540],
  ["M9", 210.940, 208.540],
  ["M9", 210.940, 248.540],
  ["M9", 210.940, 288.540],
  ["M9", 250.940, 8.540],
  ["M9", 250.940, 48.540],
  ["M9", 250.940, 88.540],
  ["M9", 250.940, 128.540],
  ["M9", 250.940, 168.540],
  ["M9", 250.940, 208.540],
  ["M9", 250.940, 248.540],
  ["M9", 250.940, 288.540],
  ["M9", 290.940, 8.540],
  ["M9", 290.940, 48.540],
  ["M9", 290.940, 88.540],
  ["M9", 290.940, 128.540],
  ["M9", 290.940, 168.540],
  ["M9", 290.940, 208.540],
  ["M9", 290.940, 248.540],
  ["M9", 290.940, 288.540],
  ["M9", 330.940, 8.540],
  ["M9", 330.940, 48.540],
  ["M9", 330.940, 88.540],
  ["M9", 330.940, 128.540],
  ["M9", 330.940, 168.540],
  ["M9", 330.940, 208.540],
  ["M9", 330.940, 248.540],
  ["M9", 330.940, 288.540],
  ["M9", 370.940, 8.540],
  ["M9", 370.940, 48.540],
  ["M9", 370.940, 88.540],
  ["M9", 370.940, 128.540],
  ["M9", 370.940, 168.540],
  ["M9", 370.940, 208.540],
  ["M9", 370.940, 248.540],
  ["M9", 370.940, 288.540],
  ["M9", 410.940, 8.540],
  ["M9", 410.940, 48.540],
  ["M9", 410.940, 88.540],
  ["M9", 410.940, 128.540],
  ["M9", 410.940, 168.540],
  ["M9", 410.940, 208.540],
  ["M9", 410.940, 248.540],
  ["M9", 410.940, 288.540],
  ["M9", 450.940, 8.540],
  ["M9", 450.940, 48.540],
  ["M9", 450.940, 88.540],
  ["M9", 450.940, 128.540],
  ["M9", 450.940, 168.540],
  ["M9", 450.940, 208.540],
  ["M9", 450.940, 248.540],
  ["M9", 450.940, 288.540],
  ["M9", 490.940, 8.540],
  ["M9", 490.940, 48.540],
  ["M9", 490.940, 88.540],
  ["M9", 490.940, 128.540],
  ["M9", 490.940, 168.540],
  ["M9", 490.940, 208.540],
  ["M9", 490.940, 248.540],
  ["M9", 490.940, 288.540],
  ["M9", 530.940, 8.540],
  ["M9", 530.940, 48.540],
  ["M9", 530.940, 88.540],
  ["M9", 530.940, 128.540],
  ["M9", 530.940, 168.540],
  ["M9", 530.940, 208.540],
  ["M9", 530.940, 248.540],
  ["M9", 530.940, 288.540],
  ["M9", 570.940, 8.540],
  ["M9", 570.940, 48.540],
  ["M9", 570.940, 88.540],
  ["M9", 570.940, 128.540],
  ["M9", 570.940, 168.540],
  ["M9", 570.940, 208.540],
  ["M9", 570.940, 248.540],
  ["M9", 570.940, 288.540],
  ["M9", 610.940, 8.540],
  ["M9", 610.940, 48.540],
  ["M9", 610.940, 88.540],
  ["M9", 610.940, 128.540],
  ["M9", 610.940, 168.540],
  ["M9", 610.940, 208.540],
  ["M9", 610.940, 248.540],
  ["M9", 610.940, 288.540],
  ["M9", 650.940, 8.540],
  ["M9", 650.940, 48.540],
  ["M9", 650.940, 88.540],
  ["M9", 650.940, 128.540],
  ["M9", 650.940, 168.540],
  ["M9", 650.940, 208.540],
  ["M9", 650.940, 248.540],
  ["M9", 650.940, 288.540],
  ["M9", 690.940, 8.540],
  ["M9", 690.940, 48.540],
  ["M9", 690.940, 88.540],
  ["M9", 690.940, 128.540],
  ["M9", 690.940, 168.540],
  ["M9", 690.940, 208.540],
  ["M9", 690.940, 248.540],
  ["M9", 690.940, 288.540],
  ["M9", 730.940, 8.540],
  ["M9", 730.940, 48.540],
  ["M9", 730.940, 88.540],
  ["M9", 730.940, 128.540],
  ["M9", 730.940, 168.540],
  ["M9", 730.940, 208.540],
  ["M9", 730.940, 248.540],
  ["M9", 730.940, 288.540],
  ["M9", 770.940, 8.540],
  ["M9", 770.940, 48.540],
  ["M9", 770.940, 88.540],
  ["M9", 770.940, 128.540],
  ["M9", 770.940, 168.540],
  ["M9", 770.940, 208.540],
  ["M9", 770.940, 248.540],
  ["M9", 770.940, 288.540],
  ["M9", 810.940, 8.540],
  ["M9", 810.940, 48.540],
  ["M9", 810.940, 88.540],
  ["M9", 810.940, 128.540],
  ["M9", 810.940, 168.540],
  ["M9", 810.940, 208.540],
  ["M9", 810.940, 248.540],
  ["M9", 810.940, 288.540],
]
sources.VSS = [
  ["M9", 8.540, 8.540],
  ["M9", 8.540, 48.540],
  ["M9", 8.540, 88.540],
  ["M9", 8.540, 128.540],
  ["M9", 8.540, 168.540],
  ["M9", 8.540, 208.540],
  ["M9", 8.540, 248.540],
  ["M9", 8.540, 288.540],
  ["M9", 48.540, 8.540],
  ["M9", 48.540, 48.540],
  ["M9", 48.540, 88.540],
  ["M9", 48.540, 128.540],
  ["M9", 48.540, 168.540],
  ["M9", 48.540, 208.540],
  ["M9", 48.540, 248.540],
  ["M9", 48.540, 288.540],
  ["M9", 88.540, 8.540],
  ["M9", 88.540, 48.540],
  ["M9", 88.540, 88.540],
  ["M9", 88.540, 128.540],
  ["M9", 88.540, 168.540],
  ["M9", 88.540, 208.540],
  ["M9", 88.540, 248.540],
  ["M9", 88.540, 288.540],
  ["M9", 128.540, 8.540],
  ["M9", 128.540, 48.540],
  ["M9", 128.540, 88.540],
  ["M9", 128.540, 128.540],
  ["M9", 128.540, 168.540],
  ["M9", 128.540, 208.540],
  ["M9", 128.540, 248.540],
  ["M9", 128.540, 288.540],
  ["M9", 168.540, 8.540],
  ["M9", 168.540, 48.540],
  ["M9", 168.540, 88.540],
  ["M9", 168.540, 128.540],
  ["M9", 168.540, 168.540],
  ["M9", 168.540, 208.540],
  ["M9", 168.540, 248.540],
  ["M9", 168.540, 288.540],
  ["M9", 208.540, 8.540],
  ["M9", 208.540, 48.540],
  ["M9", 208.540, 88.540],
  ["M9", 208.540, 128.540],
  ["M9", 208.540, 168.540],
  ["M9", 208.540, 208.540],
  ["M9", 208.540, 248.540],
  ["M9", 208.540, 288.540],
  ["M9", 248.540, 8.540],
  ["M9", 248.540, 48.540],
  ["M9", 248.540, 88.540],
  ["M9", 248.540, 128.540],
  ["M9", 248.540, 168.540],
  ["M9", 248.540, 208.540],
  ["M9", 248.540, 248.540],
  ["M9", 248.540, 288.540],
  ["M9", 288.540, 8.540],
  ["M9", 288.540, 48.540],
  ["M9", 288.540, 88.540],
  ["M9", 288.540, 128.540],
  ["M9", 288.540, 168.540],
  ["M9", 288.540, 208.540],
  ["M9", 288.540, 248.540],
  ["M9", 288.540, 288.540],
  ["M9", 328.540, 8.540],
  ["M9", 328.540, 48.540],
  ["M9", 328.540, 88.540],
  ["M9", 328.540, 128.540],
  ["M9", 328.540, 168.540],
  ["M9", 328.540, 208.540],
  ["M9", 328.540, 248.540],
  ["M9", 328.540, 288.540],
  ["M9", 368.540, 8.540],
  ["M9", 368.540, 48.540],
  ["M9", 368.540, 88.540],
  ["M9", 368.540, 128.540],
  ["M9", 368.540, 168.540],
  ["M9", 368.540, 208.540],
  ["M9", 368.540, 248.540],
  ["M9", 368.540, 288.540],
  ["M9", 408.540, 8.540],
  ["M9", 408.540, 48.540],
  ["M9", 408.540, 88.540],
  ["M9", 408.540, 128.540],
  ["M9", 408.540, 168.540],
  ["M9", 408.540, 208.540],
  ["M9", 408.540, 248.540],
  ["M9", 408.540, 288.540],
  ["M9", 448.540, 8.540],
  ["M9", 448.540, 48.540],
  ["M9", 448.540, 88.540],
  ["M9", 448.540, 128.540],
  ["M9", 448.540, 168.540],
  ["M9", 448.540, 208.540],
  ["M9", 448.540, 248.540],
  ["M9", 448.540, 288.540],
  ["M9", 488.540, 8.540],
  ["M9", 488.540, 48.540],
  ["M9", 488.540, 88.540],
  ["M9", 488.540, 128.540],
  ["M9", 488.540, 168.540],
  ["M9", 488.540, 208.540],
  ["M9", 488.540, 248.540],
  ["M9", 488.540, 288.540],
  ["M9", 528.540, 8.540],
  ["M9", 528.540, 48.540],
  ["M9", 528.540, 88.540],
  ["M9", 528.540, 128.540],
  ["M9", 528.540, 168.540],
  ["M9", 528.540, 208.540],
  ["M9", 528.540, 248.540],
  ["M9", 528.540, 288.540],
  ["M9", 568.540, 8.540],
  ["M9", 568.540, 48.540],
  ["M9", 568.540, 88.540],
  ["M9", 568.540, 128.540],
  ["M9", 568.540, 168.540],
  ["M9", 568.540, 208.540],
  ["M9", 568.540, 248.540],
  ["M9", 568.540, 288.540],
  ["M9", 608.540, 8.540],
  ["M9", 608.540, 48.540],
  ["M9", 608.540, 88.540],
  ["M9", 608.540, 128.540],
  ["M9", 608.540, 168.540],
  ["M9", 608.540, 208.540],
  ["M9", 608.540, 248.540],
  ["M9", 608.540, 288.540],
  ["M9", 648.540, 8.540],
  ["M9", 648.540, 48.540],
  ["M9", 648.540, 88.540],
  ["M9", 648.540, 128.540],
  ["M9", 648.540, 168.540],
  ["M9", 648.540, 208.540],
  ["M9", 648.540, 248.540],
  ["M9", 648.540, 288.540],
  ["M9", 688.540, 8.540],
  ["M9", 688.540, 48.540],
  ["M9", 688.540, 88.540],
  ["M9", 688.540, 128.540],
  ["M9", 688.540, 168.540],
  ["M9", 688.540, 208.540],
  ["M9", 688.540, 248.540],
  ["M9", 688.540, 288.540],
  ["M9", 728.540, 8.540],
  ["M9", 728.540, 48.540],
  ["M9", 728.540, 88.540],
  ["M9", 728.540, 128.540],
  ["M9", 728.540, 168.540],
  ["M9", 728.540, 208.540],
  ["M9", 728.540, 248.540],
  ["M9", 728.540, 288.540],
  ["M9", 768.540, 8.540],
  ["M9", 768.540, 48.540],
  ["M9", 768.540, 88.540],
  ["M9", 768.540, 128.540],
  ["M9", 768.540, 168.540],
  ["M9", 768.540, 208.540],
  ["M9", 768.540, 248.540],
  ["M9", 768.540, 288.540],
  ["M9", 808.540, 8.540],
  ["M9", 808.540, 48.540],
  ["M9", 808.540, 88.540],
  ["M9", 808.540, 128.540],
  ["M9", 808.540, 168.540],
  ["M9", 808.540, 208.540],
  ["M9", 808.540, 248.540],
  ["M9", 808.540, 288.540],
]
