# written by flow/fib_top/bumps.py for a die of 348.192 x 215.460 um
[power]
sources.VDD = [
  ["M9", 5.000, 5.000],
  ["M9", 5.000, 10.000],
  ["M9", 5.000, 15.000],
  ["M9", 10.000, 5.000],
  ["M9", 10.000, 10.000],
  ["M9", 10.000, 15.000],
  ["M9", 15.000, 5.000],
  ["M9", 15.000, 10.000],
  ["M9", 15.000, 15.000],
  ["M9", 5.000, 45.000],
  ["M9", 5.000, 50.000],
  ["M9", 5.000, 55.000],
  ["M9", 10.000, 45.000],
  ["M9", 10.000, 50.000],
  ["M9", 10.000, 55.000],
  ["M9", 15.000, 45.000],
  ["M9", 15.000, 50.000],
  ["M9", 15.000, 55.000],
  ["M9", 5.000, 85.000],
  ["M9", 5.000, 90.000],
  ["M9", 5.000, 95.000],
  ["M9", 10.000, 85.000],
  ["M9", 10.000, 90.000],
  ["M9", 10.000, 95.000],
  ["M9", 15.000, 85.000],
  ["M9", 15.000, 90.000],
  ["M9", 15.000, 95.000],
  ["M9", 5.000, 125.000],
  ["M9", 5.000, 130.000],
  ["M9", 5.000, 135.000],
  ["M9", 10.000, 125.000],
  ["M9", 10.000, 130.000],
  ["M9", 10.000, 135.000],
  ["M9", 15.000, 125.000],
  ["M9", 15.000, 130.000],
  ["M9", 15.000, 135.000],
  ["M9", 5.000, 165.000],
  ["M9", 5.000, 170.000],
  ["M9", 5.000, 175.000],
  ["M9", 10.000, 165.000],
  ["M9", 10.000, 170.000],
  ["M9", 10.000, 175.000],
  ["M9", 15.000, 165.000],
  ["M9", 15.000, 170.000],
  ["M9", 15.000, 175.000],
  ["M9", 45.000, 5.000],
  ["M9", 45.000, 10.000],
  ["M9", 45.000, 15.000],
  ["M9", 50.000, 5.000],
  ["M9", 50.000, 10.000],
  ["M9", 50.000, 15.000],
  ["M9", 55.000, 5.000],
  ["M9", 55.000, 10.000],
  ["M9", 55.000, 15.000],
  ["M9", 45.000, 45.000],
  ["M9", 45.000, 50.000],
  ["M9", 45.000, 55.000],
  ["M9", 50.000, 45.000],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 55.000],
  ["M9", 55.000, 45.000],
  ["M9", 55.000, 50.000],
  ["M9", 55.000, 55.000],
  ["M9", 45.000, 85.000],
  ["M9", 45.000, 90.000],
  ["M9", 45.000, 95.000],
  ["M9", 50.000, 85.000],
  ["M9", 50.000, 90.000],
  ["M9", 50.000, 95.000],
  ["M9", 55.000, 85.000],
  ["M9", 55.000, 90.000],
  ["M9", 55.000, 95.000],
  ["M9", 45.000, 125.000],
  ["M9", 45.000, 130.000],
  ["M9", 45.000, 135.000],
  ["M9", 50.000, 125.000],
  ["M9", 50.000, 130.000],
  ["M9", 50.000, 135.000],
  ["M9", 55.000, 125.000],
  ["M9", 55.000, 130.000],
  ["M9", 55.000, 135.000],
  ["M9", 45.000, 165.000],
  ["M9", 45.000, 170.000],
  ["M9", 45.000, 175.000],
  ["M9", 50.000, 165.000],
  ["M9", 50.000, 170.000],
  ["M9", 50.000, 175.000],
  ["M9", 55.000, 165.000],
  ["M9", 55.000, 170.000],
  ["M9", 55.000, 175.000],
  ["M9", 85.000, 5.000],
  ["M9", 85.000, 10.000],
  ["M9", 85.000, 15.000],
  ["M9", 90.000, 5.000],
  ["M9", 90.000, 10.000],
  ["M9", 90.000, 15.000],
  ["M9", 95.000, 5.000],
  ["M9", 95.000, 10.000],
  ["M9", 95.000, 15.000],
  ["M9", 85.000, 45.000],
  ["M9", 85.000, 50.000],
  ["M9", 85.000, 55.000],
  ["M9", 90.000, 45.000],
  ["M9", 90.000, 50.000],
  ["M9", 90.000, 55.000],
  ["M9", 95.000, 45.000],
  ["M9", 95.000, 50.000],
  ["M9", 95.000, 55.000],
  ["M9", 85.000, 85.000],
  ["M9", 85.000, 90.000],
  ["M9", 85.000, 95.000],
  ["M9", 90.000, 85.000],
  ["M9", 90.000, 90.000],
  ["M9", 90.000, 95.000],
  ["M9", 95.000, 85.000],
  ["M9", 95.000, 90.000],
  ["M9", 95.000, 95.000],
  ["M9", 85.000, 125.000],
  ["M9", 85.000, 130.000],
  ["M9", 85.000, 135.000],
  ["M9", 90.000, 125.000],
  ["M9", 90.000, 130.000],
  ["M9", 90.000, 135.000],
  ["M9", 95.000, 125.000],
  ["M9", 95.000, 130.000],
  ["M9", 95.000, 135.000],
  ["M9", 85.000, 165.000],
  ["M9", 85.000, 170.000],
  ["M9", 85.000, 175.000],
  ["M9", 90.000, 165.000],
  ["M9", 90.000, 170.000],
  ["M9", 90.000, 175.000],
  ["M9", 95.000, 165.000],
  ["M9", 95.000, 170.000],
  ["M9", 95.000, 175.000],
  ["M9", 125.000, 5.000],
  ["M9", 125.000, 10.000],
  ["M9", 125.000, 15.000],
  ["M9", 130.000, 5.000],
  ["M9", 130.000, 10.000],
  ["M9", 130.000, 15.000],
  ["M9", 135.000, 5.000],
  ["M9", 135.000, 10.000],
  ["M9", 135.000, 15.000],
  ["M9", 125.000, 45.000],
  ["M9", 125.000, 50.000],
  ["M9", 125.000, 55.000],
  ["M9", 130.000, 45.000],
  ["M9", 130.000, 50.000],
  ["M9", 130.000, 55.000],
  ["M9", 135.000, 45.000],
  ["M9", 135.000, 50.000],
  ["M9", 135.000, 55.000],
  ["M9", 125.000, 85.000],
  ["M9", 125.000, 90.000],
  ["M9", 125.000, 95.000],
  ["M9", 130.000, 85.000],
  ["M9", 130.000, 90.000],
  ["M9", 130.000, 95.000],
  ["M9", 135.000, 85.000],
  ["M9", 135.000, 90.000],
  ["M9", 135.000, 95.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 130.000],
  ["M9", 125.000, 135.000],
  ["M9", 130.000, 125.000],
  ["M9", 130.000, 130.000],
  ["M9", 130.000, 135.000],
  ["M9", 135.000, 125.000],
  ["M9", 135.000, 130.000],
  ["M9", 135.000, 135.000],
  ["M9", 125.000, 165.000],
  ["M9", 125.000, 170.000],
  ["M9", 125.000, 175.000],
  ["M9", 130.000, 165.000],
  ["M9", 130.000, 170.000],
  ["M9", 130.000, 175.000],
  ["M9", 135.000, 165.000],
  ["M9", 135.000, 170.000],
  ["M9", 135.000, 175.000],
  ["M9", 165.000, 5.000],
  ["M9", 165.000, 10.000],
  ["M9", 165.000, 15.000],
  ["M9", 170.000, 5.000],
  ["M9", 170.000, 10.000],
  ["M9", 170.000, 15.000],
  ["M9", 175.000, 5.000],
  ["M9", 175.000, 10.000],
  ["M9", 175.000, 15.000],
  ["M9", 165.000, 45.000],
  ["M9", 165.000, 50.000],
  ["M9", 165.000, 55.000],
  ["M9", 170.000, 45.000],
  ["M9", 170.000, 50.000],
  ["M9", 170.000, 55.000],
  ["M9", 175.000, 45.000],
  ["M9", 175.000, 50.000],
  ["M9", 175.000, 55.000],
  ["M9", 165.000, 85.000],
  ["M9", 165.000, 90.000],
  ["M9", 165.000, 95.000],
  ["M9", 170.000, 85.000],
  ["M9", 170.000, 90.000],
  ["M9", 170.000, 95.000],
  ["M9", 175.000, 85.000],
  ["M9", 175.000, 90.000],
  ["M9", 175.000, 95.000],
  ["M9", 165.000, 125.000],
  ["M9", 165.000, 130.000],
  ["M9", 165.000, 135.000],
  ["M9", 170.000, 125.000],
  ["M9", 170.000, 130.000],
  ["M9", 170.000, 135.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 130.000],
  ["M9", 175.000, 135.000],
  ["M9", 165.000, 165.000],
  ["M9", 165.000, 170.000],
  ["M9", 165.000, 175.000],
  ["M9", 170.000, 165.000],
  ["M9", 170.000, 170.000],
  ["M9", 170.000, 175.000],
  ["M9", 175.000, 165.000],
  ["M9", 175.000, 170.000],
  ["M9", 175.000, 175.000],
  ["M9", 205.000, 5.000],
  ["M9", 205.000, 10.000],
  ["M9", 205.000, 15.000],
  ["M9", 210.000, 5.000],
  ["M9", 210.000, 10.000],
  ["M9", 210.000, 15.000],
  ["M9", 215.000, 5.000],
  ["M9", 215.000, 10.000],
  ["M9", 215.000, 15.000],
  ["M9", 205.000, 45.000],
  ["M9", 205.000, 50.000],
  ["M9", 205.000, 55.000],
  ["M9", 210.000, 45.000],
  ["M9", 210.000, 50.000],
  ["M9", 210.000, 55.000],
  ["M9", 215.000, 45.000],
  ["M9", 215.000, 50.000],
  ["M9", 215.000, 55.000],
  ["M9", 205.000, 85.000],
  ["M9", 205.000, 90.000],
  ["M9", 205.000, 95.000],
  ["M9", 210.000, 85.000],
  ["M9", 210.000, 90.000],
  ["M9", 210.000, 95.000],
  ["M9", 215.000, 85.000],
  ["M9", 215.000, 90.000],
  ["M9", 215.000, 95.000],
  ["M9", 205.000, 125.000],
  ["M9", 205.000, 130.000],
  ["M9", 205.000, 135.000],
  ["M9", 210.000, 125.000],
  ["M9", 210.000, 130.000],
  ["M9", 210.000, 135.000],
  ["M9", 215.000, 125.000],
  ["M9", 215.000, 130.000],
  ["M9", 215.000, 135.000],
  ["M9", 205.000, 165.000],
  ["M9", 205.000, 170.000],
  ["M9", 205.000, 175.000],
  ["M9", 210.000, 165.000],
  ["M9", 210.000, 170.000],
  ["M9", 210.000, 175.000],
  ["M9", 215.000, 165.000],
  ["M9", 215.000, 170.000],
  ["M9", 215.000, 175.000],
  ["M9", 245.000, 5.000],
  ["M9", 245.000, 10.000],
  ["M9", 245.000, 15.000],
  ["M9", 250.000, 5.000],
  ["M9", 250.000, 10.000],
  ["M9", 250.000, 15.000],
  ["M9", 255.000, 5.000],
  ["M9", 255.000, 10.000],
  ["M9", 255.000, 15.000],
  ["M9", 245.000, 45.000],
  ["M9", 245.000, 50.000],
  ["M9", 245.000, 55.000],
  ["M9", 250.000, 45.000],
  ["M9", 250.000, 50.000],
  ["M9", 250.000, 55.000],
  ["M9", 255.000, 45.000],
  ["M9", 255.000, 50.000],
  ["M9", 255.000, 55.000],
  ["M9", 245.000, 85.000],
  ["M9", 245.000, 90.000],
  ["M9", 245.000, 95.000],
  ["M9", 250.000, 85.000],
  ["M9", 250.000, 90.000],
  ["M9", 250.000, 95.000],
  ["M9", 255.000, 85.000],
  ["M9", 255.000, 90.000],
  ["M9", 255.000, 95.000],
  ["M9", 245.000, 125.000],
  ["M9", 245.000, 130.000],
  ["M9", 245.000, 135.000],
  ["M9", 250.000, 125.000],
  ["M9", 250.000, 130.000],
  ["M9", 250.000, 135.000],
  ["M9", 255.000, 125.000],
  ["M9", 255.000, 130.000],
  ["M9", 255.000, 135.000],
  ["M9", 245.000, 165.000],
  ["M9", 245.000, 170.000],
  ["M9", 245.000, 175.000],
  ["M9", 250.000, 165.000],
  ["M9", 250.000, 170.000],
  ["M9", 250.000, 175.000],
  ["M9", 255.000, 165.000],
  ["M9", 255.000, 170.000],
  ["M9", 255.000, 175.000],
  ["M9", 285.000, 5.000],
  ["M9", 285.000, 10.000],
  ["M9", 285.000, 15.000],
  ["M9", 290.000, 5.000],
  ["M9", 290.000, 10.000],
  ["M9", 290.000, 15.000],
  ["M9", 295.000, 5.000],
  ["M9", 295.000, 10.000],
  ["M9", 295.000, 15.000],
  ["M9", 285.000, 45.000],
  ["M9", 285.000, 50.000],
  ["M9", 285.000, 55.000],
  ["M9", 290.000, 45.000],
  ["M9", 290.000, 50.000],
  ["M9", 290.000, 55.000],
  ["M9", 295.000, 45.000],
  ["M9", 295.000, 50.000],
  ["M9", 295.000, 55.000],
  ["M9", 285.000, 85.000],
  ["M9", 285.000, 90.000],
  ["M9", 285.000, 95.000],
  ["M9", 290.000, 85.000],
  ["M9", 290.000, 90.000],
  ["M9", 290.000, 95.000],
  ["M9", 295.000, 85.000],
  ["M9", 295.000, 90.000],
  ["M9", 295.000, 95.000],
  ["M9", 285.000, 125.000],
  ["M9", 285.000, 130.000],
  ["M9", 285.000, 135.000],
  ["M9", 290.000, 125.000],
  ["M9", 290.000, 130.000],
  ["M9", 290.000, 135.000],
  ["M9", 295.000, 125.000],
  ["M9", 295.000, 130.000],
  ["M9", 295.000, 135.000],
  ["M9", 285.000, 165.000],
  ["M9", 285.000, 170.000],
  ["M9", 285.000, 175.000],
  ["M9", 290.000, 165.000],
  ["M9", 290.000, 170.000],
  ["M9", 290.000, 175.000],
  ["M9", 295.000, 165.000],
  ["M9", 295.000, 170.000],
  ["M9", 295.000, 175.000],
  ["M9", 325.000, 5.000],
  ["M9", 325.000, 10.000],
  ["M9", 325.000, 15.000],
  ["M9", 330.000, 5.000],
  ["M9", 330.000, 10.000],
  ["M9", 330.000, 15.000],
  ["M9", 335.000, 5.000],
  ["M9", 335.000, 10.000],
  ["M9", 335.000, 15.000],
  ["M9", 325.000, 45.000],
  ["M9", 325.000, 50.000],
  ["M9", 325.000, 55.000],
  ["M9", 330.000, 45.000],
  ["M9", 330.000, 50.000],
  ["M9", 330.000, 55.000],
  ["M9", 335.000, 45.000],
  ["M9", 335.000, 50.000],
  ["M9", 335.000, 55.000],
  ["M9", 325.000, 85.000],
  ["M9", 325.000, 90.000],
  ["M9", 325.000, 95.000],
  ["M9", 330.000, 85.000],
  ["M9", 330.000, 90.000],
  ["M9", 330.000, 95.000],
  ["M9", 335.000, 85.000],
  ["M9", 335.000, 90.000],
  ["M9", 335.000, 95.000],
  ["M9", 325.000, 125.000],
  ["M9", 325.000, 130.000],
  ["M9", 325.000, 135.000],
  ["M9", 330.000, 125.000],
  ["M9", 330.000, 130.000],
  ["M9", 330.000, 135.000],
  ["M9", 335.000, 125.000],
  ["M9", 335.000, 130.000],
  ["M9", 335.000, 135.000],
  ["M9", 325.000, 165.000],
  ["M9", 325.000, 170.000],
  ["M9", 325.000, 175.000],
  ["M9", 330.000, 165.000],
  ["M9", 330.000, 170.000],
  ["M9", 330.000, 175.000],
  ["M9", 335.000, 165.000],
  ["M9", 335.000, 170.000],
  ["M9", 335.000, 175.000],
]
sources.VSS = [
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 30.000],
  ["M9", 25.000, 35.000],
  ["M9", 30.000, 25.000],
  ["M9", 30.000, 30.000],
  ["M9", 30.000, 35.000],
  ["M9", 35.000, 25.000],
  ["M9", 35.000, 30.000],
  ["M9", 35.000, 35.000],
  ["M9", 25.000, 65.000],
  ["M9", 25.000, 70.000],
  ["M9", 25.000, 75.000],
  ["M9", 30.000, 65.000],
  ["M9", 30.000, 70.000],
  ["M9", 30.000, 75.000],
  ["M9", 35.000, 65.000],
  ["M9", 35.000, 70.000],
  ["M9", 35.000, 75.000],
  ["M9", 25.000, 105.000],
  ["M9", 25.000, 110.000],
  ["M9", 25.000, 115.000],
  ["M9", 30.000, 105.000],
  ["M9", 30.000, 110.000],
  ["M9", 30.000, 115.000],
  ["M9", 35.000, 105.000],
  ["M9", 35.000, 110.000],
  ["M9", 35.000, 115.000],
  ["M9", 25.000, 145.000],
  ["M9", 25.000, 150.000],
  ["M9", 25.000, 155.000],
  ["M9", 30.000, 145.000],
  ["M9", 30.000, 150.000],
  ["M9", 30.000, 155.000],
  ["M9", 35.000, 145.000],
  ["M9", 35.000, 150.000],
  ["M9", 35.000, 155.000],
  ["M9", 25.000, 185.000],
  ["M9", 25.000, 190.000],
  ["M9", 25.000, 195.000],
  ["M9", 30.000, 185.000],
  ["M9", 30.000, 190.000],
  ["M9", 30.000, 195.000],
  ["M9", 35.000, 185.000],
  ["M9", 35.000, 190.000],
  ["M9", 35.000, 195.000],
  ["M9", 65.000, 25.000],
  ["M9", 65.000, 30.000],
  ["M9", 65.000, 35.000],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 30.000],
  ["M9", 70.000, 35.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 30.000],
  ["M9", 75.000, 35.000],
  ["M9", 65.000, 65.000],
  ["M9", 65.000, 70.000],
  ["M9", 65.000, 75.000],
  ["M9", 70.000, 65.000],
  ["M9", 70.000, 70.000],
  ["M9", 70.000, 75.000],
  ["M9", 75.000, 65.000],
  ["M9", 75.000, 70.000],
  ["M9", 75.000, 75.000],
  ["M9", 65.000, 105.000],
  ["M9", 65.000, 110.000],
  ["M9", 65.000, 115.000],
  ["M9", 70.000, 105.000],
  ["M9", 70.000, 110.000],
  ["M9", 70.000, 115.000],
  ["M9", 75.000, 105.000],
  ["M9", 75.000, 110.000],
  ["M9", 75.000, 115.000],
  ["M9", 65.000, 145.000],
  ["M9", 65.000, 150.000],
  ["M9", 65.000, 155.000],
  ["M9", 70.000, 145.000],
  ["M9", 70.000, 150.000],
  ["M9", 70.000, 155.000],
  ["M9", 75.000, 145.000],
  ["M9", 75.000, 150.000],
  ["M9", 75.000, 155.000],
  ["M9", 65.000, 185.000],
  ["M9", 65.000, 190.000],
  ["M9", 65.000, 195.000],
  ["M9", 70.000, 185.000],
  ["M9", 70.000, 190.000],
  ["M9", 70.000, 195.000],
  ["M9", 75.000, 185.000],
  ["M9", 75.000, 190.000],
  ["M9", 75.000, 195.000],
  ["M9", 105.000, 25.000],
  ["M9", 105.000, 30.000],
  ["M9", 105.000, 35.000],
  ["M9", 110.000, 25.000],
  ["M9", 110.000, 30.000],
  ["M9", 110.000, 35.000],
  ["M9", 115.000, 25.000],
  ["M9", 115.000, 30.000],
  ["M9", 115.000, 35.000],
  ["M9", 105.000, 65.000],
  ["M9", 105.000, 70.000],
  ["M9", 105.000, 75.000],
  ["M9", 110.000, 65.000],
  ["M9", 110.000, 70.000],
  ["M9", 110.000, 75.000],
  ["M9", 115.000, 65.000],
  ["M9", 115.000, 70.000],
  ["M9", 115.000, 75.000],
  ["M9", 105.000, 105.000],
  ["M9", 105.000, 110.000],
  ["M9", 105.000, 115.000],
  ["M9", 110.000, 105.000],
  ["M9", 110.000, 110.000],
  ["M9", 110.000, 115.000],
  ["M9", 115.000, 105.000],
  ["M9", 115.000, 110.000],
  ["M9", 115.000, 115.000],
  ["M9", 105.000, 145.000],
  ["M9", 105.000, 150.000],
  ["M9", 105.000, 155.000],
  ["M9", 110.000, 145.000],
  ["M9", 110.000, 150.000],
  ["M9", 110.000, 155.000],
  ["M9", 115.000, 145.000],
  ["M9", 115.000, 150.000],
  ["M9", 115.000, 155.000],
  ["M9", 105.000, 185.000],
  ["M9", 105.000, 190.000],
  ["M9", 105.000, 195.000],
  ["M9", 110.000, 185.000],
  ["M9", 110.000, 190.000],
  ["M9", 110.000, 195.000],
  ["M9", 115.000, 185.000],
  ["M9", 115.000, 190.000],
  ["M9", 115.000, 195.000],
  ["M9", 145.000, 25.000],
  ["M9", 145.000, 30.000],
  ["M9", 145.000, 35.000],
  ["M9", 150.000, 25.000],
  ["M9", 150.000, 30.000],
  ["M9", 150.000, 35.000],
  ["M9", 155.000, 25.000],
  ["M9", 155.000, 30.000],
  ["M9", 155.000, 35.000],
  ["M9", 145.000, 65.000],
  ["M9", 145.000, 70.000],
  ["M9", 145.000, 75.000],
  ["M9", 150.000, 65.000],
  ["M9", 150.000, 70.000],
  ["M9", 150.000, 75.000],
  ["M9", 155.000, 65.000],
  ["M9", 155.000, 70.000],
  ["M9", 155.000, 75.000],
  ["M9", 145.000, 105.000],
  ["M9", 145.000, 110.000],
  ["M9", 145.000, 115.000],
  ["M9", 150.000, 105.000],
  ["M9", 150.000, 110.000],
  ["M9", 150.000, 115.000],
  ["M9", 155.000, 105.000],
  ["M9", 155.000, 110.000],
  ["M9", 155.000, 115.000],
  ["M9", 145.000, 145.000],
  ["M9", 145.000, 150.000],
  ["M9", 145.000, 155.000],
  ["M9", 150.000, 145.000],
  ["M9", 150.000, 150.000],
  ["M9", 150.000, 155.000],
  ["M9", 155.000, 145.000],
  ["M9", 155.000, 150.000],
  ["M9", 155.000, 155.000],
  ["M9", 145.000, 185.000],
  ["M9", 145.000, 190.000],
  ["M9", 145.000, 195.000],
  ["M9", 150.000, 185.000],
  ["M9", 150.000, 190.000],
  ["M9", 150.000, 195.000],
  ["M9", 155.000, 185.000],
  ["M9", 155.000, 190.000],
  ["M9", 155.000, 195.000],
  ["M9", 185.000, 25.000],
  ["M9", 185.000, 30.000],
  ["M9", 185.000, 35.000],
  ["M9", 190.000, 25.000],
  ["M9", 190.000, 30.000],
  ["M9", 190.000, 35.000],
  ["M9", 195.000, 25.000],
  ["M9", 195.000, 30.000],
  ["M9", 195.000, 35.000],
  ["M9", 185.000, 65.000],
  ["M9", 185.000, 70.000],
  ["M9", 185.000, 75.000],
  ["M9", 190.000, 65.000],
  ["M9", 190.000, 70.000],
  ["M9", 190.000, 75.000],
  ["M9", 195.000, 65.000],
  ["M9", 195.000, 70.000],
  ["M9", 195.000, 75.000],
  ["M9", 185.000, 105.000],
  ["M9", 185.000, 110.000],
  ["M9", 185.000, 115.000],
  ["M9", 190.000, 105.000],
  ["M9", 190.000, 110.000],
  ["M9", 190.000, 115.000],
  ["M9", 195.000, 105.000],
  ["M9", 195.000, 110.000],
  ["M9", 195.000, 115.000],
  ["M9", 185.000, 145.000],
  ["M9", 185.000, 150.000],
  ["M9", 185.000, 155.000],
  ["M9", 190.000, 145.000],
  ["M9", 190.000, 150.000],
  ["M9", 190.000, 155.000],
  ["M9", 195.000, 145.000],
  ["M9", 195.000, 150.000],
  ["M9", 195.000, 155.000],
  ["M9", 185.000, 185.000],
  ["M9", 185.000, 190.000],
  ["M9", 185.000, 195.000],
  ["M9", 190.000, 185.000],
  ["M9", 190.000, 190.000],
  ["M9", 190.000, 195.000],
  ["M9", 195.000, 185.000],
  ["M9", 195.000, 190.000],
  ["M9", 195.000, 195.000],
  ["M9", 225.000, 25.000],
  ["M9", 225.000, 30.000],
  ["M9", 225.000, 35.000],
  ["M9", 230.000, 25.000],
  ["M9", 230.000, 30.000],
  ["M9", 230.000, 35.000],
  ["M9", 235.000, 25.000],
  ["M9", 235.000, 30.000],
  ["M9", 235.000, 35.000],
  ["M9", 225.000, 65.000],
  ["M9", 225.000, 70.000],
  ["M9", 225.000, 75.000],
  ["M9", 230.000, 65.000],
  ["M9", 230.000, 70.000],
  ["M9", 230.000, 75.000],
  ["M9", 235.000, 65.000],
  ["M9", 235.000, 70.000],
  ["M9", 235.000, 75.000],
  ["M9", 225.000, 105.000],
  ["M9", 225.000, 110.000],
  ["M9", 225.000, 115.000],
  ["M9", 230.000, 105.000],
  ["M9", 230.000, 110.000],
  ["M9", 230.000, 115.000],
  ["M9", 235.000, 105.000],
  ["M9", 235.000, 110.000],
  ["M9", 235.000, 115.000],
  ["M9", 225.000, 145.000],
  ["M9", 225.000, 150.000],
  ["M9", 225.000, 155.000],
  ["M9", 230.000, 145.000],
  ["M9", 230.000, 150.000],
  ["M9", 230.000, 155.000],
  ["M9", 235.000, 145.000],
  ["M9", 235.000, 150.000],
  ["M9", 235.000, 155.000],
  ["M9", 225.000, 185.000],
  ["M9", 225.000, 190.000],
  ["M9", 225.000, 195.000],
  ["M9", 230.000, 185.000],
  ["M9", 230.000, 190.000],
  ["M9", 230.000, 195.000],
  ["M9", 235.000, 185.000],
  ["M9", 235.000, 190.000],
  ["M9", 235.000, 195.000],
  ["M9", 265.000, 25.000],
  ["M9", 265.000, 30.000],
  ["M9", 265.000, 35.000],
  ["M9", 270.000, 25.000],
  ["M9", 270.000, 30.000],
  ["M9", 270.000, 35.000],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 30.000],
  ["M9", 275.000, 35.000],
  ["M9", 265.000, 65.000],
  ["M9", 265.000, 70.000],
  ["M9", 265.000, 75.000],
  ["M9", 270.000, 65.000],
  ["M9", 270.000, 70.000],
  ["M9", 270.000, 75.000],
  ["M9", 275.000, 65.000],
  ["M9", 275.000, 70.000],
  ["M9", 275.000, 75.000],
  ["M9", 265.000, 105.000],
  ["M9", 265.000, 110.000],
  ["M9", 265.000, 115.000],
  ["M9", 270.000, 105.000],
  ["M9", 270.000, 110.000],
  ["M9", 270.000, 115.000],
  ["M9", 275.000, 105.000],
  ["M9", 275.000, 110.000],
  ["M9", 275.000, 115.000],
  ["M9", 265.000, 145.000],
  ["M9", 265.000, 150.000],
  ["M9", 265.000, 155.000],
  ["M9", 270.000, 145.000],
  ["M9", 270.000, 150.000],
  ["M9", 270.000, 155.000],
  ["M9", 275.000, 145.000],
  ["M9", 275.000, 150.000],
  ["M9", 275.000, 155.000],
  ["M9", 265.000, 185.000],
  ["M9", 265.000, 190.000],
  ["M9", 265.000, 195.000],
  ["M9", 270.000, 185.000],
  ["M9", 270.000, 190.000],
  ["M9", 270.000, 195.000],
  ["M9", 275.000, 185.000],
  ["M9", 275.000, 190.000],
  ["M9", 275.000, 195.000],
  ["M9", 305.000, 25.000],
  ["M9", 305.000, 30.000],
  ["M9", 305.000, 35.000],
  ["M9", 310.000, 25.000],
  ["M9", 310.000, 30.000],
  ["M9", 310.000, 35.000],
  ["M9", 315.000, 25.000],
  ["M9", 315.000, 30.000],
  ["M9", 315.000, 35.000],
  ["M9", 305.000, 65.000],
  ["M9", 305.000, 70.000],
  ["M9", 305.000, 75.000],
  ["M9", 310.000, 65.000],
  ["M9", 310.000, 70.000],
  ["M9", 310.000, 75.000],
  ["M9", 315.000, 65.000],
  ["M9", 315.000, 70.000],
  ["M9", 315.000, 75.000],
  ["M9", 305.000, 105.000],
  ["M9", 305.000, 110.000],
  ["M9", 305.000, 115.000],
  ["M9", 310.000, 105.000],
  ["M9", 310.000, 110.000],
  ["M9", 310.000, 115.000],
  ["M9", 315.000, 105.000],
  ["M9", 315.000, 110.000],
  ["M9", 315.000, 115.000],
  ["M9", 305.000, 145.000],
  ["M9", 305.000, 150.000],
  ["M9", 305.000, 155.000],
  ["M9", 310.000, 145.000],
  ["M9", 310.000, 150.000],
  ["M9", 310.000, 155.000],
  ["M9", 315.000, 145.000],
  ["M9", 315.000, 150.000],
  ["M9", 315.000, 155.000],
  ["M9", 305.000, 185.000],
  ["M9", 305.000, 190.000],
  ["M9", 305.000, 195.000],
  ["M9", 310.000, 185.000],
  ["M9", 310.000, 190.000],
  ["M9", 310.000, 195.000],
  ["M9", 315.000, 185.000],
  ["M9", 315.000, 190.000],
  ["M9", 315.000, 195.000],
]
