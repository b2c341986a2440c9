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
  ["M9", 20.940, 8.540],
  ["M9", 20.940, 48.540],
  ["M9", 20.940, 88.540],
  ["M9", 20.940, 128.540],
  ["M9", 20.940, 168.540],
  ["M9", 20.940, 208.540],
  ["M9", 20.940, 248.540],
  ["M9", 20.940, 288.540],
  ["M9", 30.940, 8.540],
  ["M9", 30.940, 48.540],
  ["M9", 30.940, 88.540],
  ["M9", 30.940, 128.540],
  ["M9", 30.940, 168.540],
  ["M9", 30.940, 208.540],
  ["M9", 30.940, 248.540],
  ["M9", 30.940, 288.540],
  ["M9", 40.940, 8.540],
  ["M9", 40.940, 48.540],
  ["M9", 40.940, 88.540],
  ["M9", 40.940, 128.540],
  ["M9", 40.940, 168.540],
  ["M9", 40.940, 208.540],
  ["M9", 40.940, 248.540],
  ["M9", 40.940, 288.540],
  ["M9", 50.940, 8.540],
  ["M9", 50.940, 48.540],
  ["M9", 50.940, 88.540],
  ["M9", 50.940, 128.540],
  ["M9", 50.940, 168.540],
  ["M9", 50.940, 208.540],
  ["M9", 50.940, 248.540],
  ["M9", 50.940, 288.540],
  ["M9", 60.940, 8.540],
  ["M9", 60.940, 48.540],
  ["M9", 60.940, 88.540],
  ["M9", 60.940, 128.540],
  ["M9", 60.940, 168.540],
  ["M9", 60.940, 208.540],
  ["M9", 60.940, 248.540],
  ["M9", 60.940, 288.540],
  ["M9", 70.940, 8.540],
  ["M9", 70.940, 48.540],
  ["M9", 70.940, 88.540],
  ["M9", 70.940, 128.540],
  ["M9", 70.940, 168.540],
  ["M9", 70.940, 208.540],
  ["M9", 70.940, 248.540],
  ["M9", 70.940, 288.540],
  ["M9", 80.940, 8.540],
  ["M9", 80.940, 48.540],
  ["M9", 80.940, 88.540],
  ["M9", 80.940, 128.540],
  ["M9", 80.940, 168.540],
  ["M9", 80.940, 208.540],
  ["M9", 80.940, 248.540],
  ["M9", 80.940, 288.540],
  ["M9", 90.940, 8.540],
  ["M9", 90.940, 48.540],
  ["M9", 90.940, 88.540],
  ["M9", 90.940, 128.540],
  ["M9", 90.940, 168.540],
  ["M9", 90.940, 208.540],
  ["M9", 90.940, 248.540],
  ["M9", 90.940, 288.540],
  ["M9", 100.940, 8.540],
  ["M9", 100.940, 48.540],
  ["M9", 100.940, 88.540],
  ["M9", 100.940, 128.540],
  ["M9", 100.940, 168.540],
  ["M9", 100.940, 208.540],
  ["M9", 100.940, 248.540],
  ["M9", 100.940, 288.540],
  ["M9", 110.940, 8.540],
  ["M9", 110.940, 48.540],
  ["M9", 110.940, 88.540],
  ["M9", 110.940, 128.540],
  ["M9", 110.940, 168.540],
  ["M9", 110.940, 208.540],
  ["M9", 110.940, 248.540],
  ["M9", 110.940, 288.540],
  ["M9", 120.940, 8.540],
  ["M9", 120.940, 48.540],
  ["M9", 120.940, 88.540],
  ["M9", 120.940, 128.540],
  ["M9", 120.940, 168.540],
  ["M9", 120.940, 208.540],
  ["M9", 120.940, 248.540],
  ["M9", 120.940, 288.540],
  ["M9", 130.940, 8.540],
  ["M9", 130.940, 48.540],
  ["M9", 130.940, 88.540],
  ["M9", 130.940, 128.540],
  ["M9", 130.940, 168.540],
  ["M9", 130.940, 208.540],
  ["M9", 130.940, 248.540],
  ["M9", 130.940, 288.540],
  ["M9", 140.940, 8.540],
  ["M9", 140.940, 48.540],
  ["M9", 140.940, 88.540],
  ["M9", 140.940, 128.540],
  ["M9", 140.940, 168.540],
  ["M9", 140.940, 208.540],
  ["M9", 140.940, 248.540],
  ["M9", 140.940, 288.540],
  ["M9", 150.940, 8.540],
  ["M9", 150.940, 48.540],
  ["M9", 150.940, 88.540],
  ["M9", 150.940, 128.540],
  ["M9", 150.940, 168.540],
  ["M9", 150.940, 208.540],
  ["M9", 150.940, 248.540],
  ["M9", 150.940, 288.540],
  ["M9", 160.940, 8.540],
  ["M9", 160.940, 48.540],
  ["M9", 160.940, 88.540],
  ["M9", 160.940, 128.540],
  ["M9", 160.940, 168.540],
  ["M9", 160.940, 208.540],
  ["M9", 160.940, 248.540],
  ["M9", 160.940, 288.540],
  ["M9", 170.940, 8.540],
  ["M9", 170.940, 48.540],
  ["M9", 170.940, 88.540],
  ["M9", 170.940, 128.540],
  ["M9", 170.940, 168.540],
  ["M9", 170.940, 208.540],
  ["M9", 170.940, 248.540],
  ["M9", 170.940, 288.540],
  ["M9", 180.940, 8.540],
  ["M9", 180.940, 48.540],
  ["M9", 180.940, 88.540],
  ["M9", 180.940, 128.540],
  ["M9", 180.940, 168.540],
  ["M9", 180.940, 208.540],
  ["M9", 180.940, 248.540],
  ["M9", 180.940, 288.540],
  ["M9", 190.940, 8.540],
  ["M9", 190.940, 48.540],
  ["M9", 190.940, 88.540],
  ["M9", 190.940, 128.540],
  ["M9", 190.940, 168.540],
  ["M9", 190.940, 208.540],
  ["M9", 190.940, 248.540],
  ["M9", 190.940, 288.540],
  ["M9", 200.940, 8.540],
  ["M9", 200.940, 48.540],
  ["M9", 200.940, 88.540],
  ["M9", 200.940, 128.540],
  ["M9", 200.940, 168.540],
  ["M9", 200.940, 208.540],
  ["M9", 200.940, 248.540],
  ["M9", 200.940, 288.540],
  ["M9", 210.940, 8.540],
  ["M9", 210.940, 48.540],
  ["M9", 210.940, 88.540],
  ["M9", 210.940, 128.540],
  ["M9", 210.940, 168.540],
  ["M9", 210.940, 208.540],
  ["M9", 210.940, 248.540],
  ["M9", 210.940, 288.540],
  ["M9", 220.940, 8.540],
  ["M9", 220.940, 48.540],
  ["M9", 220.940, 88.540],
  ["M9", 220.940, 128.540],
  ["M9", 220.940, 168.540],
  ["M9", 220.940, 208.540],
  ["M9", 220.940, 248.540],
  ["M9", 220.940, 288.540],
  ["M9", 230.940, 8.540],
  ["M9", 230.940, 48.540],
  ["M9", 230.940, 88.540],
  ["M9", 230.940, 128.540],
  ["M9", 230.940, 168.540],
  ["M9", 230.940, 208.540],
  ["M9", 230.940, 248.540],
  ["M9", 230.940, 288.540],
  ["M9", 240.940, 8.540],
  ["M9", 240.940, 48.540],
  ["M9", 240.940, 88.540],
  ["M9", 240.940, 128.540],
  ["M9", 240.940, 168.540],
  ["M9", 240.940, 208.540],
  ["M9", 240.940, 248.540],
  ["M9", 240.940, 288.540],
  ["M9", 250.940, 8.540],
  ["M9", 250.940, 48.540],
  ["M9", 250.940, 88.540],
  ["M9", 250.940, 128.540],
  ["M9", 250.940, 168.540],
  ["M9", 250.940, 208.540],
  ["M9", 250.940, 248.540],
  ["M9", 250.940, 288.540],
  ["M9", 260.940, 8.540],
  ["M9", 260.940, 48.540],
  ["M9", 260.940, 88.540],
  ["M9", 260.940, 128.540],
  ["M9", 260.940, 168.540],
  ["M9", 260.940, 208.540],
  ["M9", 260.940, 248.540],
  ["M9", 260.940, 288.540],
  ["M9", 270.940, 8.540],
  ["M9", 270.940, 48.540],
  ["M9", 270.940, 88.540],
  ["M9", 270.940, 128.540],
  ["M9", 270.940, 168.540],
  ["M9", 270.940, 208.540],
  ["M9", 270.940, 248.540],
  ["M9", 270.940, 288.540],
  ["M9", 280.940, 8.540],
  ["M9", 280.940, 48.540],
  ["M9", 280.940, 88.540],
  ["M9", 280.940, 128.540],
  ["M9", 280.940, 168.540],
  ["M9", 280.940, 208.540],
  ["M9", 280.940, 248.540],
  ["M9", 280.940, 288.540],
  ["M9", 290.940, 8.540],
  ["M9", 290.940, 48.540],
  ["M9", 290.940, 88.540],
  ["M9", 290.940, 128.540],
  ["M9", 290.940, 168.540],
  ["M9", 290.940, 208.540],
  ["M9", 290.940, 248.540],
  ["M9", 290.940, 288.540],
  ["M9", 300.940, 8.540],
  ["M9", 300.940, 48.540],
  ["M9", 300.940, 88.540],
  ["M9", 300.940, 128.540],
  ["M9", 300.940, 168.540],
  ["M9", 300.940, 208.540],
  ["M9", 300.940, 248.540],
  ["M9", 300.940, 288.540],
  ["M9", 310.940, 8.540],
  ["M9", 310.940, 48.540],
  ["M9", 310.940, 88.540],
  ["M9", 310.940, 128.540],
  ["M9", 310.940, 168.540],
  ["M9", 310.940, 208.540],
  ["M9", 310.940, 248.540],
  ["M9", 310.940, 288.540],
  ["M9", 320.940, 8.540],
  ["M9", 320.940, 48.540],
  ["M9", 320.940, 88.540],
  ["M9", 320.940, 128.540],
  ["M9", 320.940, 168.540],
  ["M9", 320.940, 208.540],
  ["M9", 320.940, 248.540],
  ["M9", 320.940, 288.540],
  ["M9", 330.940, 8.540],
  ["M9", 330.940, 48.540],
  ["M9", 330.940, 88.540],
  ["M9", 330.940, 128.540],
  ["M9", 330.940, 168.540],
  ["M9", 330.940, 208.540],
  ["M9", 330.940, 248.540],
  ["M9", 330.940, 288.540],
  ["M9", 340.940, 8.540],
  ["M9", 340.940, 48.540],
  ["M9", 340.940, 88.540],
  ["M9", 340.940, 128.540],
  ["M9", 340.940, 168.540],
  ["M9", 340.940, 208.540],
  ["M9", 340.940, 248.540],
  ["M9", 340.940, 288.540],
  ["M9", 350.940, 8.540],
  ["M9", 350.940, 48.540],
  ["M9", 350.940, 88.540],
  ["M9", 350.940, 128.540],
  ["M9", 350.940, 168.540],
  ["M9", 350.940, 208.540],
  ["M9", 350.940, 248.540],
  ["M9", 350.940, 288.540],
  ["M9", 360.940, 8.540],
  ["M9", 360.940, 48.540],
  ["M9", 360.940, 88.540],
  ["M9", 360.940, 128.540],
  ["M9", 360.940, 168.540],
  ["M9", 360.940, 208.540],
  ["M9", 360.940, 248.540],
  ["M9", 360.940, 288.540],
  ["M9", 370.940, 8.540],
  ["M9", 370.940, 48.540],
  ["M9", 370.940, 88.540],
  ["M9", 370.940, 128.540],
  ["M9", 370.940, 168.540],
  ["M9", 370.940, 208.540],
  ["M9", 370.940, 248.540],
  ["M9", 370.940, 288.540],
  ["M9", 380.940, 8.540],
  ["M9", 380.940, 48.540],
  ["M9", 380.940, 88.540],
  ["M9", 380.940, 128.540],
  ["M9", 380.940, 168.540],
  ["M9", 380.940, 208.540],
  ["M9", 380.940, 248.540],
  ["M9", 380.940, 288.540],
  ["M9", 390.940, 8.540],
  ["M9", 390.940, 48.540],
  ["M9", 390.940, 88.540],
  ["M9", 390.940, 128.540],
  ["M9", 390.940, 168.540],
  ["M9", 390.940, 208.540],
  ["M9", 390.940, 248.540],
  ["M9", 390.940, 288.540],
  ["M9", 400.940, 8.540],
  ["M9", 400.940, 48.540],
  ["M9", 400.940, 88.540],
  ["M9", 400.940, 128.540],
  ["M9", 400.940, 168.540],
  ["M9", 400.940, 208.540],
  ["M9", 400.940, 248.540],
  ["M9", 400.940, 288.540],
  ["M9", 410.940, 8.540],
  ["M9", 410.940, 48.540],
  ["M9", 410.940, 88.540],
  ["M9", 410.940, 128.540],
  ["M9", 410.940, 168.540],
  ["M9", 410.940, 208.540],
  ["M9", 410.940, 248.540],
  ["M9", 410.940, 288.540],
  ["M9", 420.940, 8.540],
  ["M9", 420.940, 48.540],
  ["M9", 420.940, 88.540],
  ["M9", 420.940, 128.540],
  ["M9", 420.940, 168.540],
  ["M9", 420.940, 208.540],
  ["M9", 420.940, 248.540],
  ["M9", 420.940, 288.540],
  ["M9", 430.940, 8.540],
  ["M9", 430.940, 48.540],
  ["M9", 430.940, 88.540],
  ["M9", 430.940, 128.540],
  ["M9", 430.940, 168.540],
  ["M9", 430.940, 208.540],
  ["M9", 430.940, 248.540],
  ["M9", 430.940, 288.540],
  ["M9", 440.940, 8.540],
  ["M9", 440.940, 48.540],
  ["M9", 440.940, 88.540],
  ["M9", 440.940, 128.540],
  ["M9", 440.940, 168.540],
  ["M9", 440.940, 208.540],
  ["M9", 440.940, 248.540],
  ["M9", 440.940, 288.540],
  ["M9", 450.940, 8.540],
  ["M9", 450.940, 48.540],
  ["M9", 450.940, 88.540],
  ["M9", 450.940, 128.540],
  ["M9", 450.940, 168.540],
  ["M9", 450.940, 208.540],
  ["M9", 450.940, 248.540],
  ["M9", 450.940, 288.540],
  ["M9", 460.940, 8.540],
  ["M9", 460.940, 48.540],
  ["M9", 460.940, 88.540],
  ["M9", 460.940, 128.540],
  ["M9", 460.940, 168.540],
  ["M9", 460.940, 208.540],
  ["M9", 460.940, 248.540],
  ["M9", 460.940, 288.540],
  ["M9", 470.940, 8.540],
  ["M9", 470.940, 48.540],
  ["M9", 470.940, 88.540],
  ["M9", 470.940, 128.540],
  ["M9", 470.940, 168.540],
  ["M9", 470.940, 208.540],
  ["M9", 470.940, 248.540],
  ["M9", 470.940, 288.540],
  ["M9", 480.940, 8.540],
  ["M9", 480.940, 48.540],
  ["M9", 480.940, 88.540],
  ["M9", 480.940, 128.540],
  ["M9", 480.940, 168.540],
  ["M9", 480.940, 208.540],
  ["M9", 480.940, 248.540],
  ["M9", 480.940, 288.540],
  ["M9", 490.940, 8.540],
  ["M9", 490.940, 48.540],
  ["M9", 490.940, 88.540],
  ["M9", 490.940, 128.540],
  ["M9", 490.940, 168.540],
  ["M9", 490.940, 208.540],
  ["M9", 490.940, 248.540],
  ["M9", 490.940, 288.540],
  ["M9", 500.940, 8.540],
  ["M9", 500.940, 48.540],
  ["M9", 500.940, 88.540],
  ["M9", 500.940, 128.540],
  ["M9", 500.940, 168.540],
  ["M9", 500.940, 208.540],
  ["M9", 500.940, 248.540],
  ["M9", 500.940, 288.540],
  ["M9", 510.940, 8.540],
  ["M9", 510.940, 48.540],
  ["M9", 510.940, 88.540],
  ["M9", 510.940, 128.540],
  ["M9", 510.940, 168.540],
  ["M9", 510.940, 208.540],
  ["M9", 510.940, 248.540],
  ["M9", 510.940, 288.540],
  ["M9", 520.940, 8.540],
  ["M9", 520.940, 48.540],
  ["M9", 520.940, 88.540],
  ["M9", 520.940, 128.540],
  ["M9", 520.940, 168.540],
  ["M9", 520.940, 208.540],
  ["M9", 520.940, 248.540],
  ["M9", 520.940, 288.540],
  ["M9", 530.940, 8.540],
  ["M9", 530.940, 48.540],
  ["M9", 530.940, 88.540],
  ["M9", 530.940, 128.540],
  ["M9", 530.940, 168.540],
  ["M9", 530.940, 208.540],
  ["M9", 530.940, 248.540],
  ["M9", 530.940, 288.540],
  ["M9", 540.940, 8.540],
  ["M9", 540.940, 48.540],
  ["M9", 540.940, 88.540],
  ["M9", 540.940, 128.540],
  ["M9", 540.940, 168.540],
  ["M9", 540.940, 208.540],
  ["M9", 540.940, 248.540],
  ["M9", 540.940, 288.540],
  ["M9", 550.940, 8.540],
  ["M9", 550.940, 48.540],
  ["M9", 550.940, 88.540],
  ["M9", 550.940, 128.540],
  ["M9", 550.940, 168.540],
  ["M9", 550.940, 208.540],
  ["M9", 550.940, 248.540],
  ["M9", 550.940, 288.540],
  ["M9", 560.940, 8.540],
  ["M9", 560.940, 48.540],
  ["M9", 560.940, 88.540],
  ["M9", 560.940, 128.540],
  ["M9", 560.940, 168.540],
  ["M9", 560.940, 208.540],
  ["M9", 560.940, 248.540],
  ["M9", 560.940, 288.540],
  ["M9", 570.940, 8.540],
  ["M9", 570.940, 48.540],
  ["M9", 570.940, 88.540],
  ["M9", 570.940, 128.540],
  ["M9", 570.940, 168.540],
  ["M9", 570.940, 208.540],
  ["M9", 570.940, 248.540],
  ["M9", 570.940, 288.540],
  ["M9", 580.940, 8.540],
  ["M9", 580.940, 48.540],
  ["M9", 580.940, 88.540],
  ["M9", 580.940, 128.540],
  ["M9", 580.940, 168.540],
  ["M9", 580.940, 208.540],
  ["M9", 580.940, 248.540],
  ["M9", 580.940, 288.540],
  ["M9", 590.940, 8.540],
  ["M9", 590.940, 48.540],
  ["M9", 590.940, 88.540],
  ["M9", 590.940, 128.540],
  ["M9", 590.940, 168.540],
  ["M9", 590.940, 208.540],
  ["M9", 590.940, 248.540],
  ["M9", 590.940, 288.540],
  ["M9", 600.940, 8.540],
  ["M9", 600.940, 48.540],
  ["M9", 600.940, 88.540],
  ["M9", 600.940, 128.540],
  ["M9", 600.940, 168.540],
  ["M9", 600.940, 208.540],
  ["M9", 600.940, 248.540],
  ["M9", 600.940, 288.540],
  ["M9", 610.940, 8.540],
  ["M9", 610.940, 48.540],
  ["M9", 610.940, 88.540],
  ["M9", 610.940, 128.540],
  ["M9", 610.940, 168.540],
  ["M9", 610.940, 208.540],
  ["M9", 610.940, 248.540],
  ["M9", 610.940, 288.540],
  ["M9", 620.940, 8.540],
  ["M9", 620.940, 48.540],
  ["M9", 620.940, 88.540],
  ["M9", 620.940, 128.540],
  ["M9", 620.940, 168.540],
  ["M9", 620.940, 208.540],
  ["M9", 620.940, 248.540],
  ["M9", 620.940, 288.540],
  ["M9", 630.940, 8.540],
  ["M9", 630.940, 48.540],
  ["M9", 630.940, 88.540],
  ["M9", 630.940, 128.540],
  ["M9", 630.940, 168.540],
  ["M9", 630.940, 208.540],
  ["M9", 630.940, 248.540],
  ["M9", 630.940, 288.540],
  ["M9", 640.940, 8.540],
  ["M9", 640.940, 48.540],
  ["M9", 640.940, 88.540],
  ["M9", 640.940, 128.540],
  ["M9", 640.940, 168.540],
  ["M9", 640.940, 208.540],
  ["M9", 640.940, 248.540],
  ["M9", 640.940, 288.540],
  ["M9", 650.940, 8.540],
  ["M9", 650.940, 48.540],
  ["M9", 650.940, 88.540],
  ["M9", 650.940, 128.540],
  ["M9", 650.940, 168.540],
  ["M9", 650.940, 208.540],
  ["M9", 650.940, 248.540],
  ["M9", 650.940, 288.540],
  ["M9", 660.940, 8.540],
  ["M9", 660.940, 48.540],
  ["M9", 660.940, 88.540],
  ["M9", 660.940, 128.540],
  ["M9", 660.940, 168.540],
  ["M9", 660.940, 208.540],
  ["M9", 660.940, 248.540],
  ["M9", 660.940, 288.540],
  ["M9", 670.940, 8.540],
  ["M9", 670.940, 48.540],
  ["M9", 670.940, 88.540],
  ["M9", 670.940, 128.540],
  ["M9", 670.940, 168.540],
  ["M9", 670.940, 208.540],
  ["M9", 670.940, 248.540],
  ["M9", 670.940, 288.540],
  ["M9", 680.940, 8.540],
  ["M9", 680.940, 48.540],
  ["M9", 680.940, 88.540],
  ["M9", 680.940, 128.540],
  ["M9", 680.940, 168.540],
  ["M9", 680.940, 208.540],
  ["M9", 680.940, 248.540],
  ["M9", 680.940, 288.540],
  ["M9", 690.940, 8.540],
  ["M9", 690.940, 48.540],
  ["M9", 690.940, 88.540],
  ["M9", 690.940, 128.540],
  ["M9", 690.940, 168.540],
  ["M9", 690.940, 208.540],
  ["M9", 690.940, 248.540],
  ["M9", 690.940, 288.540],
  ["M9", 700.940, 8.540],
  ["M9", 700.940, 48.540],
  ["M9", 700.940, 88.540],
  ["M9", 700.940, 128.540],
  ["M9", 700.940, 168.540],
  ["M9", 700.940, 208.540],
  ["M9", 700.940, 248.540],
  ["M9", 700.940, 288.540],
  ["M9", 710.940, 8.540],
  ["M9", 710.940, 48.540],
  ["M9", 710.940, 88.540],
  ["M9", 710.940, 128.540],
  ["M9", 710.940, 168.540],
  ["M9", 710.940, 208.540],
  ["M9", 710.940, 248.540],
  ["M9", 710.940, 288.540],
  ["M9", 720.940, 8.540],
  ["M9", 720.940, 48.540],
  ["M9", 720.940, 88.540],
  ["M9", 720.940, 128.540],
  ["M9", 720.940, 168.540],
  ["M9", 720.940, 208.540],
  ["M9", 720.940, 248.540],
  ["M9", 720.940, 288.540],
  ["M9", 730.940, 8.540],
  ["M9", 730.940, 48.540],
  ["M9", 730.940, 88.540],
  ["M9", 730.940, 128.540],
  ["M9", 730.940, 168.540],
  ["M9", 730.940, 208.540],
  ["M9", 730.940, 248.540],
  ["M9", 730.940, 288.540],
  ["M9", 740.940, 8.540],
  ["M9", 740.940, 48.540],
  ["M9", 740.940, 88.540],
  ["M9", 740.940, 128.540],
  ["M9", 740.940, 168.540],
  ["M9", 740.940, 208.540],
  ["M9", 740.940, 248.540],
  ["M9", 740.940, 288.540],
  ["M9", 750.940, 8.540],
  ["M9", 750.940, 48.540],
  ["M9", 750.940, 88.540],
  ["M9", 750.940, 128.540],
  ["M9", 750.940, 168.540],
  ["M9", 750.940, 208.540],
  ["M9", 750.940, 248.540],
  ["M9", 750.940, 288.540],
  ["M9", 760.940, 8.540],
  ["M9", 760.940, 48.540],
  ["M9", 760.940, 88.540],
  ["M9", 760.940, 128.540],
  ["M9", 760.940, 168.540],
  ["M9", 760.940, 208.540],
  ["M9", 760.940, 248.540],
  ["M9", 760.940, 288.540],
  ["M9", 770.940, 8.540],
  ["M9", 770.940, 48.540],
  ["M9", 770.940, 88.540],
  ["M9", 770.940, 128.540],
  ["M9", 770.940, 168.540],
  ["M9", 770.940, 208.540],
  ["M9", 770.940, 248.540],
  ["M9", 770.940, 288.540],
  ["M9", 780.940, 8.540],
  ["M9", 780.940, 48.540],
  ["M9", 780.940, 88.540],
  ["M9", 780.940, 128.540],
  ["M9", 780.940, 168.540],
  ["M9", 780.940, 208.540],
  ["M9", 780.940, 248.540],
  ["M9", 780.940, 288.540],
  ["M9", 790.940, 8.540],
  ["M9", 790.940, 48.540],
  ["M9", 790.940, 88.540],
  ["M9", 790.940, 128.540],
  ["M9", 790.940, 168.540],
  ["M9", 790.940, 208.540],
  ["M9", 790.940, 248.540],
  ["M9", 790.940, 288.540],
  ["M9", 800.940, 8.540],
  ["M9", 800.940, 48.540],
  ["M9", 800.940, 88.540],
  ["M9", 800.940, 128.540],
  ["M9", 800.940, 168.540],
  ["M9", 800.940, 208.540],
  ["M9", 800.940, 248.540],
  ["M9", 800.940, 288.540],
  ["M9", 810.940, 8.540],
  ["M9", 810.940, 48.540],
  ["M9", 810.940, 88.540],
  ["M9", 810.940, 128.540],
  ["M9", 810.940, 168.540],
  ["M9", 810.940, 208.540],
  ["M9", 810.940, 248.540],
  ["M9", 810.940, 288.540],
  ["M9", 820.940, 8.540],
  ["M9", 820.940, 48.540],
  ["M9", 820.940, 88.540],
  ["M9", 820.940, 128.540],
  ["M9", 820.940, 168.540],
  ["M9", 820.940, 208.540],
  ["M9", 820.940, 248.540],
  ["M9", 820.940, 288.540],
  ["M9", 830.940, 8.540],
  ["M9", 830.940, 48.540],
  ["M9", 830.940, 88.540],
  ["M9", 830.940, 128.540],
  ["M9", 830.940, 168.540],
  ["M9", 830.940, 208.540],
  ["M9", 830.940, 248.540],
  ["M9", 830.940, 288.540],
  ["M9", 840.940, 8.540],
  ["M9", 840.940, 48.540],
  ["M9", 840.940, 88.540],
  ["M9", 840.940, 128.540],
  ["M9", 840.940, 168.540],
  ["M9", 840.940, 208.540],
  ["M9", 840.940, 248.540],
  ["M9", 840.940, 288.540],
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
  ["M9", 18.540, 8.540],
  ["M9", 18.540, 48.540],
  ["M9", 18.540, 88.540],
  ["M9", 18.540, 128.540],
  ["M9", 18.540, 168.540],
  ["M9", 18.540, 208.540],
  ["M9", 18.540, 248.540],
  ["M9", 18.540, 288.540],
  ["M9", 28.540, 8.540],
  ["M9", 28.540, 48.540],
  ["M9", 28.540, 88.540],
  ["M9", 28.540, 128.540],
  ["M9", 28.540, 168.540],
  ["M9", 28.540, 208.540],
  ["M9", 28.540, 248.540],
  ["M9", 28.540, 288.540],
  ["M9", 38.540, 8.540],
  ["M9", 38.540, 48.540],
  ["M9", 38.540, 88.540],
  ["M9", 38.540, 128.540],
  ["M9", 38.540, 168.540],
  ["M9", 38.540, 208.540],
  ["M9", 38.540, 248.540],
  ["M9", 38.540, 288.540],
  ["M9", 48.540, 8.540],
  ["M9", 48.540, 48.540],
  ["M9", 48.540, 88.540],
  ["M9", 48.540, 128.540],
  ["M9", 48.540, 168.540],
  ["M9", 48.540, 208.540],
  ["M9", 48.540, 248.540],
  ["M9", 48.540, 288.540],
  ["M9", 58.540, 8.540],
  ["M9", 58.540, 48.540],
  ["M9", 58.540, 88.540],
  ["M9", 58.540, 128.540],
  ["M9", 58.540, 168.540],
  ["M9", 58.540, 208.540],
  ["M9", 58.540, 248.540],
  ["M9", 58.540, 288.540],
  ["M9", 68.540, 8.540],
  ["M9", 68.540, 48.540],
  ["M9", 68.540, 88.540],
  ["M9", 68.540, 128.540],
  ["M9", 68.540, 168.540],
  ["M9", 68.540, 208.540],
  ["M9", 68.540, 248.540],
  ["M9", 68.540, 288.540],
  ["M9", 78.540, 8.540],
  ["M9", 78.540, 48.540],
  ["M9", 78.540, 88.540],
  ["M9", 78.540, 128.540],
  ["M9", 78.540, 168.540],
  ["M9", 78.540, 208.540],
  ["M9", 78.540, 248.540],
  ["M9", 78.540, 288.540],
  ["M9", 88.540, 8.540],
  ["M9", 88.540, 48.540],
  ["M9", 88.540, 88.540],
  ["M9", 88.540, 128.540],
  ["M9", 88.540, 168.540],
  ["M9", 88.540, 208.540],
  ["M9", 88.540, 248.540],
  ["M9", 88.540, 288.540],
  ["M9", 98.540, 8.540],
  ["M9", 98.540, 48.540],
  ["M9", 98.540, 88.540],
  ["M9", 98.540, 128.540],
  ["M9", 98.540, 168.540],
  ["M9", 98.540, 208.540],
  ["M9", 98.540, 248.540],
  ["M9", 98.540, 288.540],
  ["M9", 108.540, 8.540],
  ["M9", 108.540, 48.540],
  ["M9", 108.540, 88.540],
  ["M9", 108.540, 128.540],
  ["M9", 108.540, 168.540],
  ["M9", 108.540, 208.540],
  ["M9", 108.540, 248.540],
  ["M9", 108.540, 288.540],
  ["M9", 118.540, 8.540],
  ["M9", 118.540, 48.540],
  ["M9", 118.540, 88.540],
  ["M9", 118.540, 128.540],
  ["M9", 118.540, 168.540],
  ["M9", 118.540, 208.540],
  ["M9", 118.540, 248.540],
  ["M9", 118.540, 288.540],
  ["M9", 128.540, 8.540],
  ["M9", 128.540, 48.540],
  ["M9", 128.540, 88.540],
  ["M9", 128.540, 128.540],
  ["M9", 128.540, 168.540],
  ["M9", 128.540, 208.540],
  ["M9", 128.540, 248.540],
  ["M9", 128.540, 288.540],
  ["M9", 138.540, 8.540],
  ["M9", 138.540, 48.540],
  ["M9", 138.540, 88.540],
  ["M9", 138.540, 128.540],
  ["M9", 138.540, 168.540],
  ["M9", 138.540, 208.540],
  ["M9", 138.540, 248.540],
  ["M9", 138.540, 288.540],
  ["M9", 148.540, 8.540],
  ["M9", 148.540, 48.540],
  ["M9", 148.540, 88.540],
  ["M9", 148.540, 128.540],
  ["M9", 148.540, 168.540],
  ["M9", 148.540, 208.540],
  ["M9", 148.540, 248.540],
  ["M9", 148.540, 288.540],
  ["M9", 158.540, 8.540],
  ["M9", 158.540, 48.540],
  ["M9", 158.540, 88.540],
  ["M9", 158.540, 128.540],
  ["M9", 158.540, 168.540],
  ["M9", 158.540, 208.540],
  ["M9", 158.540, 248.540],
  ["M9", 158.540, 288.540],
  ["M9", 168.540, 8.540],
  ["M9", 168.540, 48.540],
  ["M9", 168.540, 88.540],
  ["M9", 168.540, 128.540],
  ["M9", 168.540, 168.540],
  ["M9", 168.540, 208.540],
  ["M9", 168.540, 248.540],
  ["M9", 168.540, 288.540],
  ["M9", 178.540, 8.540],
  ["M9", 178.540, 48.540],
  ["M9", 178.540, 88.540],
  ["M9", 178.540, 128.540],
  ["M9", 178.540, 168.540],
  ["M9", 178.540, 208.540],
  ["M9", 178.540, 248.540],
  ["M9", 178.540, 288.540],
  ["M9", 188.540, 8.540],
  ["M9", 188.540, 48.540],
  ["M9", 188.540, 88.540],
  ["M9", 188.540, 128.540],
  ["M9", 188.540, 168.540],
  ["M9", 188.540, 208.540],
  ["M9", 188.540, 248.540],
  ["M9", 188.540, 288.540],
  ["M9", 198.540, 8.540],
  ["M9", 198.540, 48.540],
  ["M9", 198.540, 88.540],
  ["M9", 198.540, 128.540],
  ["M9", 198.540, 168.540],
  ["M9", 198.540, 208.540],
  ["M9", 198.540, 248.540],
  ["M9", 198.540, 288.540],
  ["M9", 208.540, 8.540],
  ["M9", 208.540, 48.540],
  ["M9", 208.540, 88.540],
  ["M9", 208.540, 128.540],
  ["M9", 208.540, 168.540],
  ["M9", 208.540, 208.540],
  ["M9", 208.540, 248.540],
  ["M9", 208.540, 288.540],
  ["M9", 218.540, 8.540],
  ["M9", 218.540, 48.540],
  ["M9", 218.540, 88.540],
  ["M9", 218.540, 128.540],
  ["M9", 218.540, 168.540],
  ["M9", 218.540, 208.540],
  ["M9", 218.540, 248.540],
  ["M9", 218.540, 288.540],
  ["M9", 228.540, 8.540],
  ["M9", 228.540, 48.540],
  ["M9", 228.540, 88.540],
  ["M9", 228.540, 128.540],
  ["M9", 228.540, 168.540],
  ["M9", 228.540, 208.540],
  ["M9", 228.540, 248.540],
  ["M9", 228.540, 288.540],
  ["M9", 238.540, 8.540],
  ["M9", 238.540, 48.540],
  ["M9", 238.540, 88.540],
  ["M9", 238.540, 128.540],
  ["M9", 238.540, 168.540],
  ["M9", 238.540, 208.540],
  ["M9", 238.540, 248.540],
  ["M9", 238.540, 288.540],
  ["M9", 248.540, 8.540],
  ["M9", 248.540, 48.540],
  ["M9", 248.540, 88.540],
  ["M9", 248.540, 128.540],
  ["M9", 248.540, 168.540],
  ["M9", 248.540, 208.540],
  ["M9", 248.540, 248.540],
  ["M9", 248.540, 288.540],
  ["M9", 258.540, 8.540],
  ["M9", 258.540, 48.540],
  ["M9", 258.540, 88.540],
  ["M9", 258.540, 128.540],
  ["M9", 258.540, 168.540],
  ["M9", 258.540, 208.540],
  ["M9", 258.540, 248.540],
  ["M9", 258.540, 288.540],
  ["M9", 268.540, 8.540],
  ["M9", 268.540, 48.540],
  ["M9", 268.540, 88.540],
  ["M9", 268.540, 128.540],
  ["M9", 268.540, 168.540],
  ["M9", 268.540, 208.540],
  ["M9", 268.540, 248.540],
  ["M9", 268.540, 288.540],
  ["M9", 278.540, 8.540],
  ["M9", 278.540, 48.540],
  ["M9", 278.540, 88.540],
  ["M9", 278.540, 128.540],
  ["M9", 278.540, 168.540],
  ["M9", 278.540, 208.540],
  ["M9", 278.540, 248.540],
  ["M9", 278.540, 288.540],
  ["M9", 288.540, 8.540],
  ["M9", 288.540, 48.540],
  ["M9", 288.540, 88.540],
  ["M9", 288.540, 128.540],
  ["M9", 288.540, 168.540],
  ["M9", 288.540, 208.540],
  ["M9", 288.540, 248.540],
  ["M9", 288.540, 288.540],
  ["M9", 298.540, 8.540],
  ["M9", 298.540, 48.540],
  ["M9", 298.540, 88.540],
  ["M9", 298.540, 128.540],
  ["M9", 298.540, 168.540],
  ["M9", 298.540, 208.540],
  ["M9", 298.540, 248.540],
  ["M9", 298.540, 288.540],
  ["M9", 308.540, 8.540],
  ["M9", 308.540, 48.540],
  ["M9", 308.540, 88.540],
  ["M9", 308.540, 128.540],
  ["M9", 308.540, 168.540],
  ["M9", 308.540, 208.540],
  ["M9", 308.540, 248.540],
  ["M9", 308.540, 288.540],
  ["M9", 318.540, 8.540],
  ["M9", 318.540, 48.540],
  ["M9", 318.540, 88.540],
  ["M9", 318.540, 128.540],
  ["M9", 318.540, 168.540],
  ["M9", 318.540, 208.540],
  ["M9", 318.540, 248.540],
  ["M9", 318.540, 288.540],
  ["M9", 328.540, 8.540],
  ["M9", 328.540, 48.540],
  ["M9", 328.540, 88.540],
  ["M9", 328.540, 128.540],
  ["M9", 328.540, 168.540],
  ["M9", 328.540, 208.540],
  ["M9", 328.540, 248.540],
  ["M9", 328.540, 288.540],
  ["M9", 338.540, 8.540],
  ["M9", 338.540, 48.540],
  ["M9", 338.540, 88.540],
  ["M9", 338.540, 128.540],
  ["M9", 338.540, 168.540],
  ["M9", 338.540, 208.540],
  ["M9", 338.540, 248.540],
  ["M9", 338.540, 288.540],
  ["M9", 348.540, 8.540],
  ["M9", 348.540, 48.540],
  ["M9", 348.540, 88.540],
  ["M9", 348.540, 128.540],
  ["M9", 348.540, 168.540],
  ["M9", 348.540, 208.540],
  ["M9", 348.540, 248.540],
  ["M9", 348.540, 288.540],
  ["M9", 358.540, 8.540],
  ["M9", 358.540, 48.540],
  ["M9", 358.540, 88.540],
  ["M9", 358.540, 128.540],
  ["M9", 358.540, 168.540],
  ["M9", 358.540, 208.540],
  ["M9", 358.540, 248.540],
  ["M9", 358.540, 288.540],
  ["M9", 368.540, 8.540],
  ["M9", 368.540, 48.540],
  ["M9", 368.540, 88.540],
  ["M9", 368.540, 128.540],
  ["M9", 368.540, 168.540],
  ["M9", 368.540, 208.540],
  ["M9", 368.540, 248.540],
  ["M9", 368.540, 288.540],
  ["M9", 378.540, 8.540],
  ["M9", 378.540, 48.540],
  ["M9", 378.540, 88.540],
  ["M9", 378.540, 128.540],
  ["M9", 378.540, 168.540],
  ["M9", 378.540, 208.540],
  ["M9", 378.540, 248.540],
  ["M9", 378.540, 288.540],
  ["M9", 388.540, 8.540],
  ["M9", 388.540, 48.540],
  ["M9", 388.540, 88.540],
  ["M9", 388.540, 128.540],
  ["M9", 388.540, 168.540],
  ["M9", 388.540, 208.540],
  ["M9", 388.540, 248.540],
  ["M9", 388.540, 288.540],
  ["M9", 398.540, 8.540],
  ["M9", 398.540, 48.540],
  ["M9", 398.540, 88.540],
  ["M9", 398.540, 128.540],
  ["M9", 398.540, 168.540],
  ["M9", 398.540, 208.540],
  ["M9", 398.540, 248.540],
  ["M9", 398.540, 288.540],
  ["M9", 408.540, 8.540],
  ["M9", 408.540, 48.540],
  ["M9", 408.540, 88.540],
  ["M9", 408.540, 128.540],
  ["M9", 408.540, 168.540],
  ["M9", 408.540, 208.540],
  ["M9", 408.540, 248.540],
  ["M9", 408.540, 288.540],
  ["M9", 418.540, 8.540],
  ["M9", 418.540, 48.540],
  ["M9", 418.540, 88.540],
  ["M9", 418.540, 128.540],
  ["M9", 418.540, 168.540],
  ["M9", 418.540, 208.540],
  ["M9", 418.540, 248.540],
  ["M9", 418.540, 288.540],
  ["M9", 428.540, 8.540],
  ["M9", 428.540, 48.540],
  ["M9", 428.540, 88.540],
  ["M9", 428.540, 128.540],
  ["M9", 428.540, 168.540],
  ["M9", 428.540, 208.540],
  ["M9", 428.540, 248.540],
  ["M9", 428.540, 288.540],
  ["M9", 438.540, 8.540],
  ["M9", 438.540, 48.540],
  ["M9", 438.540, 88.540],
  ["M9", 438.540, 128.540],
  ["M9", 438.540, 168.540],
  ["M9", 438.540, 208.540],
  ["M9", 438.540, 248.540],
  ["M9", 438.540, 288.540],
  ["M9", 448.540, 8.540],
  ["M9", 448.540, 48.540],
  ["M9", 448.540, 88.540],
  ["M9", 448.540, 128.540],
  ["M9", 448.540, 168.540],
  ["M9", 448.540, 208.540],
  ["M9", 448.540, 248.540],
  ["M9", 448.540, 288.540],
  ["M9", 458.540, 8.540],
  ["M9", 458.540, 48.540],
  ["M9", 458.540, 88.540],
  ["M9", 458.540, 128.540],
  ["M9", 458.540, 168.540],
  ["M9", 458.540, 208.540],
  ["M9", 458.540, 248.540],
  ["M9", 458.540, 288.540],
  ["M9", 468.540, 8.540],
  ["M9", 468.540, 48.540],
  ["M9", 468.540, 88.540],
  ["M9", 468.540, 128.540],
  ["M9", 468.540, 168.540],
  ["M9", 468.540, 208.540],
  ["M9", 468.540, 248.540],
  ["M9", 468.540, 288.540],
  ["M9", 478.540, 8.540],
  ["M9", 478.540, 48.540],
  ["M9", 478.540, 88.540],
  ["M9", 478.540, 128.540],
  ["M9", 478.540, 168.540],
  ["M9", 478.540, 208.540],
  ["M9", 478.540, 248.540],
  ["M9", 478.540, 288.540],
  ["M9", 488.540, 8.540],
  ["M9", 488.540, 48.540],
  ["M9", 488.540, 88.540],
  ["M9", 488.540, 128.540],
  ["M9", 488.540, 168.540],
  ["M9", 488.540, 208.540],
  ["M9", 488.540, 248.540],
  ["M9", 488.540, 288.540],
  ["M9", 498.540, 8.540],
  ["M9", 498.540, 48.540],
  ["M9", 498.540, 88.540],
  ["M9", 498.540, 128.540],
  ["M9", 498.540, 168.540],
  ["M9", 498.540, 208.540],
  ["M9", 498.540, 248.540],
  ["M9", 498.540, 288.540],
  ["M9", 508.540, 8.540],
  ["M9", 508.540, 48.540],
  ["M9", 508.540, 88.540],
  ["M9", 508.540, 128.540],
  ["M9", 508.540, 168.540],
  ["M9", 508.540, 208.540],
  ["M9", 508.540, 248.540],
  ["M9", 508.540, 288.540],
  ["M9", 518.540, 8.540],
  ["M9", 518.540, 48.540],
  ["M9", 518.540, 88.540],
  ["M9", 518.540, 128.540],
  ["M9", 518.540, 168.540],
  ["M9", 518.540, 208.540],
  ["M9", 518.540, 248.540],
  ["M9", 518.540, 288.540],
  ["M9", 528.540, 8.540],
  ["M9", 528.540, 48.540],
  ["M9", 528.540, 88.540],
  ["M9", 528.540, 128.540],
  ["M9", 528.540, 168.540],
  ["M9", 528.540, 208.540],
  ["M9", 528.540, 248.540],
  ["M9", 528.540, 288.540],
  ["M9", 538.540, 8.540],
  ["M9", 538.540, 48.540],
  ["M9", 538.540, 88.540],
  ["M9", 538.540, 128.540],
  ["M9", 538.540, 168.540],
  ["M9", 538.540, 208.540],
  ["M9", 538.540, 248.540],
  ["M9", 538.540, 288.540],
  ["M9", 548.540, 8.540],
  ["M9", 548.540, 48.540],
  ["M9", 548.540, 88.540],
  ["M9", 548.540, 128.540],
  ["M9", 548.540, 168.540],
  ["M9", 548.540, 208.540],
  ["M9", 548.540, 248.540],
  ["M9", 548.540, 288.540],
  ["M9", 558.540, 8.540],
  ["M9", 558.540, 48.540],
  ["M9", 558.540, 88.540],
  ["M9", 558.540, 128.540],
  ["M9", 558.540, 168.540],
  ["M9", 558.540, 208.540],
  ["M9", 558.540, 248.540],
  ["M9", 558.540, 288.540],
  ["M9", 568.540, 8.540],
  ["M9", 568.540, 48.540],
  ["M9", 568.540, 88.540],
  ["M9", 568.540, 128.540],
  ["M9", 568.540, 168.540],
  ["M9", 568.540, 208.540],
  ["M9", 568.540, 248.540],
  ["M9", 568.540, 288.540],
  ["M9", 578.540, 8.540],
  ["M9", 578.540, 48.540],
  ["M9", 578.540, 88.540],
  ["M9", 578.540, 128.540],
  ["M9", 578.540, 168.540],
  ["M9", 578.540, 208.540],
  ["M9", 578.540, 248.540],
  ["M9", 578.540, 288.540],
  ["M9", 588.540, 8.540],
  ["M9", 588.540, 48.540],
  ["M9", 588.540, 88.540],
  ["M9", 588.540, 128.540],
  ["M9", 588.540, 168.540],
  ["M9", 588.540, 208.540],
  ["M9", 588.540, 248.540],
  ["M9", 588.540, 288.540],
  ["M9", 598.540, 8.540],
  ["M9", 598.540, 48.540],
  ["M9", 598.540, 88.540],
  ["M9", 598.540, 128.540],
  ["M9", 598.540, 168.540],
  ["M9", 598.540, 208.540],
  ["M9", 598.540, 248.540],
  ["M9", 598.540, 288.540],
  ["M9", 608.540, 8.540],
  ["M9", 608.540, 48.540],
  ["M9", 608.540, 88.540],
  ["M9", 608.540, 128.540],
  ["M9", 608.540, 168.540],
  ["M9", 608.540, 208.540],
  ["M9", 608.540, 248.540],
  ["M9", 608.540, 288.540],
  ["M9", 618.540, 8.540],
  ["M9", 618.540, 48.540],
  ["M9", 618.540, 88.540],
  ["M9", 618.540, 128.540],
  ["M9", 618.540, 168.540],
  ["M9", 618.540, 208.540],
  ["M9", 618.540, 248.540],
  ["M9", 618.540, 288.540],
  ["M9", 628.540, 8.540],
  ["M9", 628.540, 48.540],
  ["M9", 628.540, 88.540],
  ["M9", 628.540, 128.540],
  ["M9", 628.540, 168.540],
  ["M9", 628.540, 208.540],
  ["M9", 628.540, 248.540],
  ["M9", 628.540, 288.540],
  ["M9", 638.540, 8.540],
  ["M9", 638.540, 48.540],
  ["M9", 638.540, 88.540],
  ["M9", 638.540, 128.540],
  ["M9", 638.540, 168.540],
  ["M9", 638.540, 208.540],
  ["M9", 638.540, 248.540],
  ["M9", 638.540, 288.540],
  ["M9", 648.540, 8.540],
  ["M9", 648.540, 48.540],
  ["M9", 648.540, 88.540],
  ["M9", 648.540, 128.540],
  ["M9", 648.540, 168.540],
  ["M9", 648.540, 208.540],
  ["M9", 648.540, 248.540],
  ["M9", 648.540, 288.540],
  ["M9", 658.540, 8.540],
  ["M9", 658.540, 48.540],
  ["M9", 658.540, 88.540],
  ["M9", 658.540, 128.540],
  ["M9", 658.540, 168.540],
  ["M9", 658.540, 208.540],
  ["M9", 658.540, 248.540],
  ["M9", 658.540, 288.540],
  ["M9", 668.540, 8.540],
  ["M9", 668.540, 48.540],
  ["M9", 668.540, 88.540],
  ["M9", 668.540, 128.540],
  ["M9", 668.540, 168.540],
  ["M9", 668.540, 208.540],
  ["M9", 668.540, 248.540],
  ["M9", 668.540, 288.540],
  ["M9", 678.540, 8.540],
  ["M9", 678.540, 48.540],
  ["M9", 678.540, 88.540],
  ["M9", 678.540, 128.540],
  ["M9", 678.540, 168.540],
  ["M9", 678.540, 208.540],
  ["M9", 678.540, 248.540],
  ["M9", 678.540, 288.540],
  ["M9", 688.540, 8.540],
  ["M9", 688.540, 48.540],
  ["M9", 688.540, 88.540],
  ["M9", 688.540, 128.540],
  ["M9", 688.540, 168.540],
  ["M9", 688.540, 208.540],
  ["M9", 688.540, 248.540],
  ["M9", 688.540, 288.540],
  ["M9", 698.540, 8.540],
  ["M9", 698.540, 48.540],
  ["M9", 698.540, 88.540],
  ["M9", 698.540, 128.540],
  ["M9", 698.540, 168.540],
  ["M9", 698.540, 208.540],
  ["M9", 698.540, 248.540],
  ["M9", 698.540, 288.540],
  ["M9", 708.540, 8.540],
  ["M9", 708.540, 48.540],
  ["M9", 708.540, 88.540],
  ["M9", 708.540, 128.540],
  ["M9", 708.540, 168.540],
  ["M9", 708.540, 208.540],
  ["M9", 708.540, 248.540],
  ["M9", 708.540, 288.540],
  ["M9", 718.540, 8.540],
  ["M9", 718.540, 48.540],
  ["M9", 718.540, 88.540],
  ["M9", 718.540, 128.540],
  ["M9", 718.540, 168.540],
  ["M9", 718.540, 208.540],
  ["M9", 718.540, 248.540],
  ["M9", 718.540, 288.540],
  ["M9", 728.540, 8.540],
  ["M9", 728.540, 48.540],
  ["M9", 728.540, 88.540],
  ["M9", 728.540, 128.540],
  ["M9", 728.540, 168.540],
  ["M9", 728.540, 208.540],
  ["M9", 728.540, 248.540],
  ["M9", 728.540, 288.540],
  ["M9", 738.540, 8.540],
  ["M9", 738.540, 48.540],
  ["M9", 738.540, 88.540],
  ["M9", 738.540, 128.540],
  ["M9", 738.540, 168.540],
  ["M9", 738.540, 208.540],
  ["M9", 738.540, 248.540],
  ["M9", 738.540, 288.540],
  ["M9", 748.540, 8.540],
  ["M9", 748.540, 48.540],
  ["M9", 748.540, 88.540],
  ["M9", 748.540, 128.540],
  ["M9", 748.540, 168.540],
  ["M9", 748.540, 208.540],
  ["M9", 748.540, 248.540],
  ["M9", 748.540, 288.540],
  ["M9", 758.540, 8.540],
  ["M9", 758.540, 48.540],
  ["M9", 758.540, 88.540],
  ["M9", 758.540, 128.540],
  ["M9", 758.540, 168.540],
  ["M9", 758.540, 208.540],
  ["M9", 758.540, 248.540],
  ["M9", 758.540, 288.540],
  ["M9", 768.540, 8.540],
  ["M9", 768.540, 48.540],
  ["M9", 768.540, 88.540],
  ["M9", 768.540, 128.540],
  ["M9", 768.540, 168.540],
  ["M9", 768.540, 208.540],
  ["M9", 768.540, 248.540],
  ["M9", 768.540, 288.540],
  ["M9", 778.540, 8.540],
  ["M9", 778.540, 48.540],
  ["M9", 778.540, 88.540],
  ["M9", 778.540, 128.540],
  ["M9", 778.540, 168.540],
  ["M9", 778.540, 208.540],
  ["M9", 778.540, 248.540],
  ["M9", 778.540, 288.540],
  ["M9", 788.540, 8.540],
  ["M9", 788.540, 48.540],
  ["M9", 788.540, 88.540],
  ["M9", 788.540, 128.540],
  ["M9", 788.540, 168.540],
  ["M9", 788.540, 208.540],
  ["M9", 788.540, 248.540],
  ["M9", 788.540, 288.540],
  ["M9", 798.540, 8.540],
  ["M9", 798.540, 48.540],
  ["M9", 798.540, 88.540],
  ["M9", 798.540, 128.540],
  ["M9", 798.540, 168.540],
  ["M9", 798.540, 208.540],
  ["M9", 798.540, 248.540],
  ["M9", 798.540, 288.540],
  ["M9", 808.540, 8.540],
  ["M9", 808.540, 48.540],
  ["M9", 808.540, 88.540],
  ["M9", 808.540, 128.540],
  ["M9", 808.540, 168.540],
  ["M9", 808.540, 208.540],
  ["M9", 808.540, 248.540],
  ["M9", 808.540, 288.540],
  ["M9", 818.540, 8.540],
  ["M9", 818.540, 48.540],
  ["M9", 818.540, 88.540],
  ["M9", 818.540, 128.540],
  ["M9", 818.540, 168.540],
  ["M9", 818.540, 208.540],
  ["M9", 818.540, 248.540],
  ["M9", 818.540, 288.540],
  ["M9", 828.540, 8.540],
  ["M9", 828.540, 48.540],
  ["M9", 828.540, 88.540],
  ["M9", 828.540, 128.540],
  ["M9", 828.540, 168.540],
  ["M9", 828.540, 208.540],
  ["M9", 828.540, 248.540],
  ["M9", 828.540, 288.540],
  ["M9", 838.540, 8.540],
  ["M9", 838.540, 48.540],
  ["M9", 838.540, 88.540],
  ["M9", 838.540, 128.540],
  ["M9", 838.540, 168.540],
  ["M9", 838.540, 208.540],
  ["M9", 838.540, 248.540],
  ["M9", 838.540, 288.540],
]
