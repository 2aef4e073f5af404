# written by flow/bumps.py from build/tcl_top/final.odb: supply feed points of the 20 x 5 bump array
[power]
sources.VDD = [
  ["M9", 24.69, 4.311],
  ["M9", 24.69, 6.97],
  ["M9", 24.69, 10.97],
  ["M9", 24.69, 14.97],
  ["M9", 24.69, 18.97],
  ["M9", 18.44, 4.311],
  ["M9", 18.44, 6.97],
  ["M9", 18.44, 10.97],
  ["M9", 18.44, 14.97],
  ["M9", 18.44, 18.97],
  ["M9", 12.19, 4.311],
  ["M9", 12.19, 6.97],
  ["M9", 12.19, 10.97],
  ["M9", 12.19, 14.97],
  ["M9", 12.19, 18.97],
  ["M9", 124.69, 4.311],
  ["M9", 124.69, 6.97],
  ["M9", 124.69, 10.97],
  ["M9", 124.69, 14.97],
  ["M9", 124.69, 18.97],
  ["M9", 118.44, 4.311],
  ["M9", 118.44, 6.97],
  ["M9", 118.44, 10.97],
  ["M9", 118.44, 14.97],
  ["M9", 118.44, 18.97],
  ["M9", 112.19, 4.311],
  ["M9", 112.19, 6.97],
  ["M9", 112.19, 10.97],
  ["M9", 112.19, 14.97],
  ["M9", 112.19, 18.97],
  ["M9", 224.69, 4.311],
  ["M9", 224.69, 6.97],
  ["M9", 224.69, 10.97],
  ["M9", 224.69, 14.97],
  ["M9", 224.69, 18.97],
  ["M9", 218.44, 4.311],
  ["M9", 218.44, 6.97],
  ["M9", 218.44, 10.97],
  ["M9", 218.44, 14.97],
  ["M9", 218.44, 18.97],
  ["M9", 212.19, 4.311],
  ["M9", 212.19, 6.97],
  ["M9", 212.19, 10.97],
  ["M9", 212.19, 14.97],
  ["M9", 212.19, 18.97],
  ["M9", 324.69, 4.311],
  ["M9", 324.69, 6.97],
  ["M9", 324.69, 10.97],
  ["M9", 324.69, 14.97],
  ["M9", 324.69, 18.97],
  ["M9", 318.44, 4.311],
  ["M9", 318.44, 6.97],
  ["M9", 318.44, 10.97],
  ["M9", 318.44, 14.97],
  ["M9", 318.44, 18.97],
  ["M9", 312.19, 4.311],
  ["M9", 312.19, 6.97],
  ["M9", 312.19, 10.97],
  ["M9", 312.19, 14.97],
  ["M9", 312.19, 18.97],
  ["M9", 424.69, 4.311],
  ["M9", 424.69, 6.97],
  ["M9", 424.69, 10.97],
  ["M9", 424.69, 14.97],
  ["M9", 424.69, 18.97],
  ["M9", 418.44, 4.311],
  ["M9", 418.44, 6.97],
  ["M9", 418.44, 10.97],
  ["M9", 418.44, 14.97],
  ["M9", 418.44, 18.97],
  ["M9", 412.19, 4.311],
  ["M9", 412.19, 6.97],
  ["M9", 412.19, 10.97],
  ["M9", 412.19, 14.97],
  ["M9", 412.19, 18.97],
  ["M9", 524.69, 4.311],
  ["M9", 524.69, 6.97],
  ["M9", 524.69, 10.97],
  ["M9", 524.69, 14.97],
  ["M9", 524.69, 18.97],
  ["M9", 518.44, 4.311],
  ["M9", 518.44, 6.97],
  ["M9", 518.44, 10.97],
  ["M9", 518.44, 14.97],
  ["M9", 518.44, 18.97],
  ["M9", 512.19, 4.311],
  ["M9", 512.19, 6.97],
  ["M9", 512.19, 10.97],
  ["M9", 512.19, 14.97],
  ["M9", 512.19, 18.97],
  ["M9", 624.69, 4.311],
  ["M9", 624.69, 6.97],
  ["M9", 624.69, 10.97],
  ["M9", 624.69, 14.97],
  ["M9", 624.69, 18.97],
  ["M9", 618.44, 4.311],
  ["M9", 618.44, 6.97],
  ["M9", 618.44, 10.97],
  ["M9", 618.44, 14.97],
  ["M9", 618.44, 18.97],
  ["M9", 612.19, 4.311],
  ["M9", 612.19, 6.97],
  ["M9", 612.19, 10.97],
  ["M9", 612.19, 14.97],
  ["M9", 612.19, 18.97],
  ["M9", 724.69, 4.311],
  ["M9", 724.69, 6.97],
  ["M9", 724.69, 10.97],
  ["M9", 724.69, 14.97],
  ["M9", 724.69, 18.97],
  ["M9", 718.44, 4.311],
  ["M9", 718.44, 6.97],
  ["M9", 718.44, 10.97],
  ["M9", 718.44, 14.97],
  ["M9", 718.44, 18.97],
  ["M9", 712.19, 4.311],
  ["M9", 712.19, 6.97],
  ["M9", 712.19, 10.97],
  ["M9", 712.19, 14.97],
  ["M9", 712.19, 18.97],
  ["M9", 824.69, 4.311],
  ["M9", 824.69, 6.97],
  ["M9", 824.69, 10.97],
  ["M9", 824.69, 14.97],
  ["M9", 824.69, 18.97],
  ["M9", 818.44, 4.311],
  ["M9", 818.44, 6.97],
  ["M9", 818.44, 10.97],
  ["M9", 818.44, 14.97],
  ["M9", 818.44, 18.97],
  ["M9", 812.19, 4.311],
  ["M9", 812.19, 6.97],
  ["M9", 812.19, 10.97],
  ["M9", 812.19, 14.97],
  ["M9", 812.19, 18.97],
  ["M9", 924.69, 4.311],
  ["M9", 924.69, 6.97],
  ["M9", 924.69, 10.97],
  ["M9", 924.69, 14.97],
  ["M9", 924.69, 18.97],
  ["M9", 918.44, 4.311],
  ["M9", 918.44, 6.97],
  ["M9", 918.44, 10.97],
  ["M9", 918.44, 14.97],
  ["M9", 918.44, 18.97],
  ["M9", 912.19, 4.311],
  ["M9", 912.19, 6.97],
  ["M9", 912.19, 10.97],
  ["M9", 912.19, 14.97],
  ["M9", 912.19, 18.97],
  ["M9", 74.69, 52.97],
  ["M9", 74.69, 56.97],
  ["M9", 74.69, 60.97],
  ["M9", 74.69, 64.97],
  ["M9", 74.69, 68.97],
  ["M9", 68.44, 52.97],
  ["M9", 68.44, 56.97],
  ["M9", 68.44, 60.97],
  ["M9", 68.44, 64.97],
  ["M9", 68.44, 68.97],
  ["M9", 62.19, 52.97],
  ["M9", 62.19, 56.97],
  ["M9", 62.19, 60.97],
  ["M9", 62.19, 64.97],
  ["M9", 62.19, 68.97],
  ["M9", 174.69, 52.97],
  ["M9", 174.69, 56.97],
  ["M9", 174.69, 60.97],
  ["M9", 174.69, 64.97],
  ["M9", 174.69, 68.97],
  ["M9", 168.44, 52.97],
  ["M9", 168.44, 56.97],
  ["M9", 168.44, 60.97],
  ["M9", 168.44, 64.97],
  ["M9", 168.44, 68.97],
  ["M9", 162.19, 52.97],
  ["M9", 162.19, 56.97],
  ["M9", 162.19, 60.97],
  ["M9", 162.19, 64.97],
  ["M9", 162.19, 68.97],
  ["M9", 274.69, 52.97],
  ["M9", 274.69, 56.97],
  ["M9", 274.69, 60.97],
  ["M9", 274.69, 64.97],
  ["M9", 274.69, 68.97],
  ["M9", 268.44, 52.97],
  ["M9", 268.44, 56.97],
  ["M9", 268.44, 60.97],
  ["M9", 268.44, 64.97],
  ["M9", 268.44, 68.97],
  ["M9", 262.19, 52.97],
  ["M9", 262.19, 56.97],
  ["M9", 262.19, 60.97],
  ["M9", 262.19, 64.97],
  ["M9", 262.19, 68.97],
  ["M9", 374.69, 52.97],
  ["M9", 374.69, 56.97],
  ["M9", 374.69, 60.97],
  ["M9", 374.69, 64.97],
  ["M9", 374.69, 68.97],
  ["M9", 368.44, 52.97],
  ["M9", 368.44, 56.97],
  ["M9", 368.44, 60.97],
  ["M9", 368.44, 64.97],
  ["M9", 368.44, 68.97],
  ["M9", 362.19, 52.97],
  ["M9", 362.19, 56.97],
  ["M9", 362.19, 60.97],
  ["M9", 362.19, 64.97],
  ["M9", 362.19, 68.97],
  ["M9", 474.69, 52.97],
  ["M9", 474.69, 56.97],
  ["M9", 474.69, 60.97],
  ["M9", 474.69, 64.97],
  ["M9", 474.69, 68.97],
  ["M9", 468.44, 52.97],
  ["M9", 468.44, 56.97],
  ["M9", 468.44, 60.97],
  ["M9", 468.44, 64.97],
  ["M9", 468.44, 68.97],
  ["M9", 462.19, 52.97],
  ["M9", 462.19, 56.97],
  ["M9", 462.19, 60.97],
  ["M9", 462.19, 64.97],
  ["M9", 462.19, 68.97],
  ["M9", 574.69, 52.97],
  ["M9", 574.69, 56.97],
  ["M9", 574.69, 60.97],
  ["M9", 574.69, 64.97],
  ["M9", 574.69, 68.97],
  ["M9", 568.44, 52.97],
  ["M9", 568.44, 56.97],
  ["M9", 568.44, 60.97],
  ["M9", 568.44, 64.97],
  ["M9", 568.44, 68.97],
  ["M9", 562.19, 52.97],
  ["M9", 562.19, 56.97],
  ["M9", 562.19, 60.97],
  ["M9", 562.19, 64.97],
  ["M9", 562.19, 68.97],
  ["M9", 674.69, 52.97],
  ["M9", 674.69, 56.97],
  ["M9", 674.69, 60.97],
  ["M9", 674.69, 64.97],
  ["M9", 674.69, 68.97],
  ["M9", 668.44, 52.97],
  ["M9", 668.44, 56.97],
  ["M9", 668.44, 60.97],
  ["M9", 668.44, 64.97],
  ["M9", 668.44, 68.97],
  ["M9", 662.19, 52.97],
  ["M9", 662.19, 56.97],
  ["M9", 662.19, 60.97],
  ["M9", 662.19, 64.97],
  ["M9", 662.19, 68.97],
  ["M9", 774.69, 52.97],
  ["M9", 774.69, 56.97],
  ["M9", 774.69, 60.97],
  ["M9", 774.69, 64.97],
  ["M9", 774.69, 68.97],
  ["M9", 768.44, 52.97],
  ["M9", 768.44, 56.97],
  ["M9", 768.44, 60.97],
  ["M9", 768.44, 64.97],
  ["M9", 768.44, 68.97],
  ["M9", 762.19, 52.97],
  ["M9", 762.19, 56.97],
  ["M9", 762.19, 60.97],
  ["M9", 762.19, 64.97],
  ["M9", 762.19, 68.97],
  ["M9", 874.69, 52.97],
  ["M9", 874.69, 56.97],
  ["M9", 874.69, 60.97],
  ["M9", 874.69, 64.97],
  ["M9", 874.69, 68.97],
  ["M9", 868.44, 52.97],
  ["M9", 868.44, 56.97],
  ["M9", 868.44, 60.97],
  ["M9", 868.44, 64.97],
  ["M9", 868.44, 68.97],
  ["M9", 862.19, 52.97],
  ["M9", 862.19, 56.97],
  ["M9", 862.19, 60.97],
  ["M9", 862.19, 64.97],
  ["M9", 862.19, 68.97],
  ["M9", 974.69, 52.97],
  ["M9", 974.69, 56.97],
  ["M9", 974.69, 60.97],
  ["M9", 974.69, 64.97],
  ["M9", 974.69, 68.97],
  ["M9", 968.44, 52.97],
  ["M9", 968.44, 56.97],
  ["M9", 968.44, 60.97],
  ["M9", 968.44, 64.97],
  ["M9", 968.44, 68.97],
  ["M9", 962.19, 52.97],
  ["M9", 962.19, 56.97],
  ["M9", 962.19, 60.97],
  ["M9", 962.19, 64.97],
  ["M9", 962.19, 68.97],
  ["M9", 24.69, 102.97],
  ["M9", 24.69, 106.97],
  ["M9", 24.69, 110.97],
  ["M9", 24.69, 114.97],
  ["M9", 24.69, 118.97],
  ["M9", 18.44, 102.97],
  ["M9", 18.44, 106.97],
  ["M9", 18.44, 110.97],
  ["M9", 18.44, 114.97],
  ["M9", 18.44, 118.97],
  ["M9", 12.19, 102.97],
  ["M9", 12.19, 106.97],
  ["M9", 12.19, 110.97],
  ["M9", 12.19, 114.97],
  ["M9", 12.19, 118.97],
  ["M9", 124.69, 102.97],
  ["M9", 124.69, 106.97],
  ["M9", 124.69, 110.97],
  ["M9", 124.69, 114.97],
  ["M9", 124.69, 118.97],
  ["M9", 118.44, 102.97],
  ["M9", 118.44, 106.97],
  ["M9", 118.44, 110.97],
  ["M9", 118.44, 114.97],
  ["M9", 118.44, 118.97],
  ["M9", 112.19, 102.97],
  ["M9", 112.19, 106.97],
  ["M9", 112.19, 110.97],
  ["M9", 112.19, 114.97],
  ["M9", 112.19, 118.97],
  ["M9", 224.69, 102.97],
  ["M9", 224.69, 106.97],
  ["M9", 224.69, 110.97],
  ["M9", 224.69, 114.97],
  ["M9", 224.69, 118.97],
  ["M9", 218.44, 102.97],
  ["M9", 218.44, 106.97],
  ["M9", 218.44, 110.97],
  ["M9", 218.44, 114.97],
  ["M9", 218.44, 118.97],
  ["M9", 212.19, 102.97],
  ["M9", 212.19, 106.97],
  ["M9", 212.19, 110.97],
  ["M9", 212.19, 114.97],
  ["M9", 212.19, 118.97],
  ["M9", 324.69, 102.97],
  ["M9", 324.69, 106.97],
  ["M9", 324.69, 110.97],
  ["M9", 324.69, 114.97],
  ["M9", 324.69, 118.97],
  ["M9", 318.44, 102.97],
  ["M9", 318.44, 106.97],
  ["M9", 318.44, 110.97],
  ["M9", 318.44, 114.97],
  ["M9", 318.44, 118.97],
  ["M9", 312.19, 102.97],
  ["M9", 312.19, 106.97],
  ["M9", 312.19, 110.97],
  ["M9", 312.19, 114.97],
  ["M9", 312.19, 118.97],
  ["M9", 424.69, 102.97],
  ["M9", 424.69, 106.97],
  ["M9", 424.69, 110.97],
  ["M9", 424.69, 114.97],
  ["M9", 424.69, 118.97],
  ["M9", 418.44, 102.97],
  ["M9", 418.44, 106.97],
  ["M9", 418.44, 110.97],
  ["M9", 418.44, 114.97],
  ["M9", 418.44, 118.97],
  ["M9", 412.19, 102.97],
  ["M9", 412.19, 106.97],
  ["M9", 412.19, 110.97],
  ["M9", 412.19, 114.97],
  ["M9", 412.19, 118.97],
  ["M9", 524.69, 102.97],
  ["M9", 524.69, 106.97],
  ["M9", 524.69, 110.97],
  ["M9", 524.69, 114.97],
  ["M9", 524.69, 118.97],
  ["M9", 518.44, 102.97],
  ["M9", 518.44, 106.97],
  ["M9", 518.44, 110.97],
  ["M9", 518.44, 114.97],
  ["M9", 518.44, 118.97],
  ["M9", 512.19, 102.97],
  ["M9", 512.19, 106.97],
  ["M9", 512.19, 110.97],
  ["M9", 512.19, 114.97],
  ["M9", 512.19, 118.97],
  ["M9", 624.69, 102.97],
  ["M9", 624.69, 106.97],
  ["M9", 624.69, 110.97],
  ["M9", 624.69, 114.97],
  ["M9", 624.69, 118.97],
  ["M9", 618.44, 102.97],
  ["M9", 618.44, 106.97],
  ["M9", 618.44, 110.97],
  ["M9", 618.44, 114.97],
  ["M9", 618.44, 118.97],
  ["M9", 612.19, 102.97],
  ["M9", 612.19, 106.97],
  ["M9", 612.19, 110.97],
  ["M9", 612.19, 114.97],
  ["M9", 612.19, 118.97],
  ["M9", 724.69, 102.97],
  ["M9", 724.69, 106.97],
  ["M9", 724.69, 110.97],
  ["M9", 724.69, 114.97],
  ["M9", 724.69, 118.97],
  ["M9", 718.44, 102.97],
  ["M9", 718.44, 106.97],
  ["M9", 718.44, 110.97],
  ["M9", 718.44, 114.97],
  ["M9", 718.44, 118.97],
  ["M9", 712.19, 102.97],
  ["M9", 712.19, 106.97],
  ["M9", 712.19, 110.97],
  ["M9", 712.19, 114.97],
  ["M9", 712.19, 118.97],
  ["M9", 824.69, 102.97],
  ["M9", 824.69, 106.97],
  ["M9", 824.69, 110.97],
  ["M9", 824.69, 114.97],
  ["M9", 824.69, 118.97],
  ["M9", 818.44, 102.97],
  ["M9", 818.44, 106.97],
  ["M9", 818.44, 110.97],
  ["M9", 818.44, 114.97],
  ["M9", 818.44, 118.97],
  ["M9", 812.19, 102.97],
  ["M9", 812.19, 106.97],
  ["M9", 812.19, 110.97],
  ["M9", 812.19, 114.97],
  ["M9", 812.19, 118.97],
  ["M9", 924.69, 102.97],
  ["M9", 924.69, 106.97],
  ["M9", 924.69, 110.97],
  ["M9", 924.69, 114.97],
  ["M9", 924.69, 118.97],
  ["M9", 918.44, 102.97],
  ["M9", 918.44, 106.97],
  ["M9", 918.44, 110.97],
  ["M9", 918.44, 114.97],
  ["M9", 918.44, 118.97],
  ["M9", 912.19, 102.97],
  ["M9", 912.19, 106.97],
  ["M9", 912.19, 110.97],
  ["M9", 912.19, 114.97],
  ["M9", 912.19, 118.97],
  ["M9", 74.69, 152.97],
  ["M9", 74.69, 156.97],
  ["M9", 74.69, 160.97],
  ["M9", 74.69, 164.97],
  ["M9", 74.69, 168.97],
  ["M9", 68.44, 152.97],
  ["M9", 68.44, 156.97],
  ["M9", 68.44, 160.97],
  ["M9", 68.44, 164.97],
  ["M9", 68.44, 168.97],
  ["M9", 62.19, 152.97],
  ["M9", 62.19, 156.97],
  ["M9", 62.19, 160.97],
  ["M9", 62.19, 164.97],
  ["M9", 62.19, 168.97],
  ["M9", 174.69, 152.97],
  ["M9", 174.69, 156.97],
  ["M9", 174.69, 160.97],
  ["M9", 174.69, 164.97],
  ["M9", 174.69, 168.97],
  ["M9", 168.44, 152.97],
  ["M9", 168.44, 156.97],
  ["M9", 168.44, 160.97],
  ["M9", 168.44, 164.97],
  ["M9", 168.44, 168.97],
  ["M9", 162.19, 152.97],
  ["M9", 162.19, 156.97],
  ["M9", 162.19, 160.97],
  ["M9", 162.19, 164.97],
  ["M9", 162.19, 168.97],
  ["M9", 274.69, 152.97],
  ["M9", 274.69, 156.97],
  ["M9", 274.69, 160.97],
  ["M9", 274.69, 164.97],
  ["M9", 274.69, 168.97],
  ["M9", 268.44, 152.97],
  ["M9", 268.44, 156.97],
  ["M9", 268.44, 160.97],
  ["M9", 268.44, 164.97],
  ["M9", 268.44, 168.97],
  ["M9", 262.19, 152.97],
  ["M9", 262.19, 156.97],
  ["M9", 262.19, 160.97],
  ["M9", 262.19, 164.97],
  ["M9", 262.19, 168.97],
  ["M9", 374.69, 152.97],
  ["M9", 374.69, 156.97],
  ["M9", 374.69, 160.97],
  ["M9", 374.69, 164.97],
  ["M9", 374.69, 168.97],
  ["M9", 368.44, 152.97],
  ["M9", 368.44, 156.97],
  ["M9", 368.44, 160.97],
  ["M9", 368.44, 164.97],
  ["M9", 368.44, 168.97],
  ["M9", 362.19, 152.97],
  ["M9", 362.19, 156.97],
  ["M9", 362.19, 160.97],
  ["M9", 362.19, 164.97],
  ["M9", 362.19, 168.97],
  ["M9", 474.69, 152.97],
  ["M9", 474.69, 156.97],
  ["M9", 474.69, 160.97],
  ["M9", 474.69, 164.97],
  ["M9", 474.69, 168.97],
  ["M9", 468.44, 152.97],
  ["M9", 468.44, 156.97],
  ["M9", 468.44, 160.97],
  ["M9", 468.44, 164.97],
  ["M9", 468.44, 168.97],
  ["M9", 462.19, 152.97],
  ["M9", 462.19, 156.97],
  ["M9", 462.19, 160.97],
  ["M9", 462.19, 164.97],
  ["M9", 462.19, 168.97],
  ["M9", 574.69, 152.97],
  ["M9", 574.69, 156.97],
  ["M9", 574.69, 160.97],
  ["M9", 574.69, 164.97],
  ["M9", 574.69, 168.97],
  ["M9", 568.44, 152.97],
  ["M9", 568.44, 156.97],
  ["M9", 568.44, 160.97],
  ["M9", 568.44, 164.97],
  ["M9", 568.44, 168.97],
  ["M9", 562.19, 152.97],
  ["M9", 562.19, 156.97],
  ["M9", 562.19, 160.97],
  ["M9", 562.19, 164.97],
  ["M9", 562.19, 168.97],
  ["M9", 674.69, 152.97],
  ["M9", 674.69, 156.97],
  ["M9", 674.69, 160.97],
  ["M9", 674.69, 164.97],
  ["M9", 674.69, 168.97],
  ["M9", 668.44, 152.97],
  ["M9", 668.44, 156.97],
  ["M9", 668.44, 160.97],
  ["M9", 668.44, 164.97],
  ["M9", 668.44, 168.97],
  ["M9", 662.19, 152.97],
  ["M9", 662.19, 156.97],
  ["M9", 662.19, 160.97],
  ["M9", 662.19, 164.97],
  ["M9", 662.19, 168.97],
  ["M9", 774.69, 152.97],
  ["M9", 774.69, 156.97],
  ["M9", 774.69, 160.97],
  ["M9", 774.69, 164.97],
  ["M9", 774.69, 168.97],
  ["M9", 768.44, 152.97],
  ["M9", 768.44, 156.97],
  ["M9", 768.44, 160.97],
  ["M9", 768.44, 164.97],
  ["M9", 768.44, 168.97],
  ["M9", 762.19, 152.97],
  ["M9", 762.19, 156.97],
  ["M9", 762.19, 160.97],
  ["M9", 762.19, 164.97],
  ["M9", 762.19, 168.97],
  ["M9", 874.69, 152.97],
  ["M9", 874.69, 156.97],
  ["M9", 874.69, 160.97],
  ["M9", 874.69, 164.97],
  ["M9", 874.69, 168.97],
  ["M9", 868.44, 152.97],
  ["M9", 868.44, 156.97],
  ["M9", 868.44, 160.97],
  ["M9", 868.44, 164.97],
  ["M9", 868.44, 168.97],
  ["M9", 862.19, 152.97],
  ["M9", 862.19, 156.97],
  ["M9", 862.19, 160.97],
  ["M9", 862.19, 164.97],
  ["M9", 862.19, 168.97],
  ["M9", 974.69, 152.97],
  ["M9", 974.69, 156.97],
  ["M9", 974.69, 160.97],
  ["M9", 974.69, 164.97],
  ["M9", 974.69, 168.97],
  ["M9", 968.44, 152.97],
  ["M9", 968.44, 156.97],
  ["M9", 968.44, 160.97],
  ["M9", 968.44, 164.97],
  ["M9", 968.44, 168.97],
  ["M9", 962.19, 152.97],
  ["M9", 962.19, 156.97],
  ["M9", 962.19, 160.97],
  ["M9", 962.19, 164.97],
  ["M9", 962.19, 168.97],
  ["M9", 24.69, 202.97],
  ["M9", 24.69, 206.97],
  ["M9", 24.69, 210.97],
  ["M9", 24.69, 214.97],
  ["M9", 24.69, 217.629],
  ["M9", 18.44, 202.97],
  ["M9", 18.44, 206.97],
  ["M9", 18.44, 210.97],
  ["M9", 18.44, 214.97],
  ["M9", 18.44, 217.629],
  ["M9", 12.19, 202.97],
  ["M9", 12.19, 206.97],
  ["M9", 12.19, 210.97],
  ["M9", 12.19, 214.97],
  ["M9", 12.19, 217.629],
  ["M9", 124.69, 202.97],
  ["M9", 124.69, 206.97],
  ["M9", 124.69, 210.97],
  ["M9", 124.69, 214.97],
  ["M9", 124.69, 217.629],
  ["M9", 118.44, 202.97],
  ["M9", 118.44, 206.97],
  ["M9", 118.44, 210.97],
  ["M9", 118.44, 214.97],
  ["M9", 118.44, 217.629],
  ["M9", 112.19, 202.97],
  ["M9", 112.19, 206.97],
  ["M9", 112.19, 210.97],
  ["M9", 112.19, 214.97],
  ["M9", 112.19, 217.629],
  ["M9", 224.69, 202.97],
  ["M9", 224.69, 206.97],
  ["M9", 224.69, 210.97],
  ["M9", 224.69, 214.97],
  ["M9", 224.69, 217.629],
  ["M9", 218.44, 202.97],
  ["M9", 218.44, 206.97],
  ["M9", 218.44, 210.97],
  ["M9", 218.44, 214.97],
  ["M9", 218.44, 217.629],
  ["M9", 212.19, 202.97],
  ["M9", 212.19, 206.97],
  ["M9", 212.19, 210.97],
  ["M9", 212.19, 214.97],
  ["M9", 212.19, 217.629],
  ["M9", 324.69, 202.97],
  ["M9", 324.69, 206.97],
  ["M9", 324.69, 210.97],
  ["M9", 324.69, 214.97],
  ["M9", 324.69, 217.629],
  ["M9", 318.44, 202.97],
  ["M9", 318.44, 206.97],
  ["M9", 318.44, 210.97],
  ["M9", 318.44, 214.97],
  ["M9", 318.44, 217.629],
  ["M9", 312.19, 202.97],
  ["M9", 312.19, 206.97],
  ["M9", 312.19, 210.97],
  ["M9", 312.19, 214.97],
  ["M9", 312.19, 217.629],
  ["M9", 424.69, 202.97],
  ["M9", 424.69, 206.97],
  ["M9", 424.69, 210.97],
  ["M9", 424.69, 214.97],
  ["M9", 424.69, 217.629],
  ["M9", 418.44, 202.97],
  ["M9", 418.44, 206.97],
  ["M9", 418.44, 210.97],
  ["M9", 418.44, 214.97],
  ["M9", 418.44, 217.629],
  ["M9", 412.19, 202.97],
  ["M9", 412.19, 206.97],
  ["M9", 412.19, 210.97],
  ["M9", 412.19, 214.97],
  ["M9", 412.19, 217.629],
  ["M9", 524.69, 202.97],
  ["M9", 524.69, 206.97],
  ["M9", 524.69, 210.97],
  ["M9", 524.69, 214.97],
  ["M9", 524.69, 217.629],
  ["M9", 518.44, 202.97],
  ["M9", 518.44, 206.97],
  ["M9", 518.44, 210.97],
  ["M9", 518.44, 214.97],
  ["M9", 518.44, 217.629],
  ["M9", 512.19, 202.97],
  ["M9", 512.19, 206.97],
  ["M9", 512.19, 210.97],
  ["M9", 512.19, 214.97],
  ["M9", 512.19, 217.629],
  ["M9", 624.69, 202.97],
  ["M9", 624.69, 206.97],
  ["M9", 624.69, 210.97],
  ["M9", 624.69, 214.97],
  ["M9", 624.69, 217.629],
  ["M9", 618.44, 202.97],
  ["M9", 618.44, 206.97],
  ["M9", 618.44, 210.97],
  ["M9", 618.44, 214.97],
  ["M9", 618.44, 217.629],
  ["M9", 612.19, 202.97],
  ["M9", 612.19, 206.97],
  ["M9", 612.19, 210.97],
  ["M9", 612.19, 214.97],
  ["M9", 612.19, 217.629],
  ["M9", 724.69, 202.97],
  ["M9", 724.69, 206.97],
  ["M9", 724.69, 210.97],
  ["M9", 724.69, 214.97],
  ["M9", 724.69, 217.629],
  ["M9", 718.44, 202.97],
  ["M9", 718.44, 206.97],
  ["M9", 718.44, 210.97],
  ["M9", 718.44, 214.97],
  ["M9", 718.44, 217.629],
  ["M9", 712.19, 202.97],
  ["M9", 712.19, 206.97],
  ["M9", 712.19, 210.97],
  ["M9", 712.19, 214.97],
  ["M9", 712.19, 217.629],
  ["M9", 824.69, 202.97],
  ["M9", 824.69, 206.97],
  ["M9", 824.69, 210.97],
  ["M9", 824.69, 214.97],
  ["M9", 824.69, 217.629],
  ["M9", 818.44, 202.97],
  ["M9", 818.44, 206.97],
  ["M9", 818.44, 210.97],
  ["M9", 818.44, 214.97],
  ["M9", 818.44, 217.629],
  ["M9", 812.19, 202.97],
  ["M9", 812.19, 206.97],
  ["M9", 812.19, 210.97],
  ["M9", 812.19, 214.97],
  ["M9", 812.19, 217.629],
  ["M9", 924.69, 202.97],
  ["M9", 924.69, 206.97],
  ["M9", 924.69, 210.97],
  ["M9", 924.69, 214.97],
  ["M9", 924.69, 217.629],
  ["M9", 918.44, 202.97],
  ["M9", 918.44, 206.97],
  ["M9", 918.44, 210.97],
  ["M9", 918.44, 214.97],
  ["M9", 918.44, 217.629],
  ["M9", 912.19, 202.97],
  ["M9", 912.19, 206.97],
  ["M9", 912.19, 210.97],
  ["M9", 912.19, 214.97],
  ["M9", 912.19, 217.629],
]
sources.VSS = [
  ["M9", 71.69, 4.311],
  ["M9", 71.69, 6.97],
  ["M9", 71.69, 10.97],
  ["M9", 71.69, 14.97],
  ["M9", 71.69, 18.97],
  ["M9", 65.44, 4.311],
  ["M9", 65.44, 6.97],
  ["M9", 65.44, 10.97],
  ["M9", 65.44, 14.97],
  ["M9", 65.44, 18.97],
  ["M9", 59.19, 4.311],
  ["M9", 59.19, 6.97],
  ["M9", 59.19, 10.97],
  ["M9", 59.19, 14.97],
  ["M9", 59.19, 18.97],
  ["M9", 171.69, 4.311],
  ["M9", 171.69, 6.97],
  ["M9", 171.69, 10.97],
  ["M9", 171.69, 14.97],
  ["M9", 171.69, 18.97],
  ["M9", 165.44, 4.311],
  ["M9", 165.44, 6.97],
  ["M9", 165.44, 10.97],
  ["M9", 165.44, 14.97],
  ["M9", 165.44, 18.97],
  ["M9", 159.19, 4.311],
  ["M9", 159.19, 6.97],
  ["M9", 159.19, 10.97],
  ["M9", 159.19, 14.97],
  ["M9", 159.19, 18.97],
  ["M9", 271.69, 4.311],
  ["M9", 271.69, 6.97],
  ["M9", 271.69, 10.97],
  ["M9", 271.69, 14.97],
  ["M9", 271.69, 18.97],
  ["M9", 265.44, 4.311],
  ["M9", 265.44, 6.97],
  ["M9", 265.44, 10.97],
  ["M9", 265.44, 14.97],
  ["M9", 265.44, 18.97],
  ["M9", 259.19, 4.311],
  ["M9", 259.19, 6.97],
  ["M9", 259.19, 10.97],
  ["M9", 259.19, 14.97],
  ["M9", 259.19, 18.97],
  ["M9", 371.69, 4.311],
  ["M9", 371.69, 6.97],
  ["M9", 371.69, 10.97],
  ["M9", 371.69, 14.97],
  ["M9", 371.69, 18.97],
  ["M9", 365.44, 4.311],
  ["M9", 365.44, 6.97],
  ["M9", 365.44, 10.97],
  ["M9", 365.44, 14.97],
  ["M9", 365.44, 18.97],
  ["M9", 359.19, 4.311],
  ["M9", 359.19, 6.97],
  ["M9", 359.19, 10.97],
  ["M9", 359.19, 14.97],
  ["M9", 359.19, 18.97],
  ["M9", 471.69, 4.311],
  ["M9", 471.69, 6.97],
  ["M9", 471.69, 10.97],
  ["M9", 471.69, 14.97],
  ["M9", 471.69, 18.97],
  ["M9", 465.44, 4.311],
  ["M9", 465.44, 6.97],
  ["M9", 465.44, 10.97],
  ["M9", 465.44, 14.97],
  ["M9", 465.44, 18.97],
  ["M9", 459.19, 4.311],
  ["M9", 459.19, 6.97],
  ["M9", 459.19, 10.97],
  ["M9", 459.19, 14.97],
  ["M9", 459.19, 18.97],
  ["M9", 571.69, 4.311],
  ["M9", 571.69, 6.97],
  ["M9", 571.69, 10.97],
  ["M9", 571.69, 14.97],
  ["M9", 571.69, 18.97],
  ["M9", 565.44, 4.311],
  ["M9", 565.44, 6.97],
  ["M9", 565.44, 10.97],
  ["M9", 565.44, 14.97],
  ["M9", 565.44, 18.97],
  ["M9", 559.19, 4.311],
  ["M9", 559.19, 6.97],
  ["M9", 559.19, 10.97],
  ["M9", 559.19, 14.97],
  ["M9", 559.19, 18.97],
  ["M9", 671.69, 4.311],
  ["M9", 671.69, 6.97],
  ["M9", 671.69, 10.97],
  ["M9", 671.69, 14.97],
  ["M9", 671.69, 18.97],
  ["M9", 665.44, 4.311],
  ["M9", 665.44, 6.97],
  ["M9", 665.44, 10.97],
  ["M9", 665.44, 14.97],
  ["M9", 665.44, 18.97],
  ["M9", 659.19, 4.311],
  ["M9", 659.19, 6.97],
  ["M9", 659.19, 10.97],
  ["M9", 659.19, 14.97],
  ["M9", 659.19, 18.97],
  ["M9", 771.69, 4.311],
  ["M9", 771.69, 6.97],
  ["M9", 771.69, 10.97],
  ["M9", 771.69, 14.97],
  ["M9", 771.69, 18.97],
  ["M9", 765.44, 4.311],
  ["M9", 765.44, 6.97],
  ["M9", 765.44, 10.97],
  ["M9", 765.44, 14.97],
  ["M9", 765.44, 18.97],
  ["M9", 759.19, 4.311],
  ["M9", 759.19, 6.97],
  ["M9", 759.19, 10.97],
  ["M9", 759.19, 14.97],
  ["M9", 759.19, 18.97],
  ["M9", 871.69, 4.311],
  ["M9", 871.69, 6.97],
  ["M9", 871.69, 10.97],
  ["M9", 871.69, 14.97],
  ["M9", 871.69, 18.97],
  ["M9", 865.44, 4.311],
  ["M9", 865.44, 6.97],
  ["M9", 865.44, 10.97],
  ["M9", 865.44, 14.97],
  ["M9", 865.44, 18.97],
  ["M9", 859.19, 4.311],
  ["M9", 859.19, 6.97],
  ["M9", 859.19, 10.97],
  ["M9", 859.19, 14.97],
  ["M9", 859.19, 18.97],
  ["M9", 971.69, 4.311],
  ["M9", 971.69, 6.97],
  ["M9", 971.69, 10.97],
  ["M9", 971.69, 14.97],
  ["M9", 971.69, 18.97],
  ["M9", 965.44, 4.311],
  ["M9", 965.44, 6.97],
  ["M9", 965.44, 10.97],
  ["M9", 965.44, 14.97],
  ["M9", 965.44, 18.97],
  ["M9", 959.19, 4.311],
  ["M9", 959.19, 6.97],
  ["M9", 959.19, 10.97],
  ["M9", 959.19, 14.97],
  ["M9", 959.19, 18.97],
  ["M9", 21.69, 52.97],
  ["M9", 21.69, 56.97],
  ["M9", 21.69, 60.97],
  ["M9", 21.69, 64.97],
  ["M9", 21.69, 68.97],
  ["M9", 15.44, 52.97],
  ["M9", 15.44, 56.97],
  ["M9", 15.44, 60.97],
  ["M9", 15.44, 64.97],
  ["M9", 15.44, 68.97],
  ["M9", 9.19, 52.97],
  ["M9", 9.19, 56.97],
  ["M9", 9.19, 60.97],
  ["M9", 9.19, 64.97],
  ["M9", 9.19, 68.97],
  ["M9", 121.69, 52.97],
  ["M9", 121.69, 56.97],
  ["M9", 121.69, 60.97],
  ["M9", 121.69, 64.97],
  ["M9", 121.69, 68.97],
  ["M9", 115.44, 52.97],
  ["M9", 115.44, 56.97],
  ["M9", 115.44, 60.97],
  ["M9", 115.44, 64.97],
  ["M9", 115.44, 68.97],
  ["M9", 109.19, 52.97],
  ["M9", 109.19, 56.97],
  ["M9", 109.19, 60.97],
  ["M9", 109.19, 64.97],
  ["M9", 109.19, 68.97],
  ["M9", 221.69, 52.97],
  ["M9", 221.69, 56.97],
  ["M9", 221.69, 60.97],
  ["M9", 221.69, 64.97],
  ["M9", 221.69, 68.97],
  ["M9", 215.44, 52.97],
  ["M9", 215.44, 56.97],
  ["M9", 215.44, 60.97],
  ["M9", 215.44, 64.97],
  ["M9", 215.44, 68.97],
  ["M9", 209.19, 52.97],
  ["M9", 209.19, 56.97],
  ["M9", 209.19, 60.97],
  ["M9", 209.19, 64.97],
  ["M9", 209.19, 68.97],
  ["M9", 321.69, 52.97],
  ["M9", 321.69, 56.97],
  ["M9", 321.69, 60.97],
  ["M9", 321.69, 64.97],
  ["M9", 321.69, 68.97],
  ["M9", 315.44, 52.97],
  ["M9", 315.44, 56.97],
  ["M9", 315.44, 60.97],
  ["M9", 315.44, 64.97],
  ["M9", 315.44, 68.97],
  ["M9", 309.19, 52.97],
  ["M9", 309.19, 56.97],
  ["M9", 309.19, 60.97],
  ["M9", 309.19, 64.97],
  ["M9", 309.19, 68.97],
  ["M9", 421.69, 52.97],
  ["M9", 421.69, 56.97],
  ["M9", 421.69, 60.97],
  ["M9", 421.69, 64.97],
  ["M9", 421.69, 68.97],
  ["M9", 415.44, 52.97],
  ["M9", 415.44, 56.97],
  ["M9", 415.44, 60.97],
  ["M9", 415.44, 64.97],
  ["M9", 415.44, 68.97],
  ["M9", 409.19, 52.97],
  ["M9", 409.19, 56.97],
  ["M9", 409.19, 60.97],
  ["M9", 409.19, 64.97],
  ["M9", 409.19, 68.97],
  ["M9", 521.69, 52.97],
  ["M9", 521.69, 56.97],
  ["M9", 521.69, 60.97],
  ["M9", 521.69, 64.97],
  ["M9", 521.69, 68.97],
  ["M9", 515.44, 52.97],
  ["M9", 515.44, 56.97],
  ["M9", 515.44, 60.97],
  ["M9", 515.44, 64.97],
  ["M9", 515.44, 68.97],
  ["M9", 509.19, 52.97],
  ["M9", 509.19, 56.97],
  ["M9", 509.19, 60.97],
  ["M9", 509.19, 64.97],
  ["M9", 509.19, 68.97],
  ["M9", 621.69, 52.97],
  ["M9", 621.69, 56.97],
  ["M9", 621.69, 60.97],
  ["M9", 621.69, 64.97],
  ["M9", 621.69, 68.97],
  ["M9", 615.44, 52.97],
  ["M9", 615.44, 56.97],
  ["M9", 615.44, 60.97],
  ["M9", 615.44, 64.97],
  ["M9", 615.44, 68.97],
  ["M9", 609.19, 52.97],
  ["M9", 609.19, 56.97],
  ["M9", 609.19, 60.97],
  ["M9", 609.19, 64.97],
  ["M9", 609.19, 68.97],
  ["M9", 721.69, 52.97],
  ["M9", 721.69, 56.97],
  ["M9", 721.69, 60.97],
  ["M9", 721.69, 64.97],
  ["M9", 721.69, 68.97],
  ["M9", 715.44, 52.97],
  ["M9", 715.44, 56.97],
  ["M9", 715.44, 60.97],
  ["M9", 715.44, 64.97],
  ["M9", 715.44, 68.97],
  ["M9", 709.19, 52.97],
  ["M9", 709.19, 56.97],
  ["M9", 709.19, 60.97],
  ["M9", 709.19, 64.97],
  ["M9", 709.19, 68.97],
  ["M9", 821.69, 52.97],
  ["M9", 821.69, 56.97],
  ["M9", 821.69, 60.97],
  ["M9", 821.69, 64.97],
  ["M9", 821.69, 68.97],
  ["M9", 815.44, 52.97],
  ["M9", 815.44, 56.97],
  ["M9", 815.44, 60.97],
  ["M9", 815.44, 64.97],
  ["M9", 815.44, 68.97],
  ["M9", 809.19, 52.97],
  ["M9", 809.19, 56.97],
  ["M9", 809.19, 60.97],
  ["M9", 809.19, 64.97],
  ["M9", 809.19, 68.97],
  ["M9", 921.69, 52.97],
  ["M9", 921.69, 56.97],
  ["M9", 921.69, 60.97],
  ["M9", 921.69, 64.97],
  ["M9", 921.69, 68.97],
  ["M9", 915.44, 52.97],
  ["M9", 915.44, 56.97],
  ["M9", 915.44, 60.97],
  ["M9", 915.44, 64.97],
  ["M9", 915.44, 68.97],
  ["M9", 909.19, 52.97],
  ["M9", 909.19, 56.97],
  ["M9", 909.19, 60.97],
  ["M9", 909.19, 64.97],
  ["M9", 909.19, 68.97],
  ["M9", 71.69, 102.97],
  ["M9", 71.69, 106.97],
  ["M9", 71.69, 110.97],
  ["M9", 71.69, 114.97],
  ["M9", 71.69, 118.97],
  ["M9", 65.44, 102.97],
  ["M9", 65.44, 106.97],
  ["M9", 65.44, 110.97],
  ["M9", 65.44, 114.97],
  ["M9", 65.44, 118.97],
  ["M9", 59.19, 102.97],
  ["M9", 59.19, 106.97],
  ["M9", 59.19, 110.97],
  ["M9", 59.19, 114.97],
  ["M9", 59.19, 118.97],
  ["M9", 171.69, 102.97],
  ["M9", 171.69, 106.97],
  ["M9", 171.69, 110.97],
  ["M9", 171.69, 114.97],
  ["M9", 171.69, 118.97],
  ["M9", 165.44, 102.97],
  ["M9", 165.44, 106.97],
  ["M9", 165.44, 110.97],
  ["M9", 165.44, 114.97],
  ["M9", 165.44, 118.97],
  ["M9", 159.19, 102.97],
  ["M9", 159.19, 106.97],
  ["M9", 159.19, 110.97],
  ["M9", 159.19, 114.97],
  ["M9", 159.19, 118.97],
  ["M9", 271.69, 102.97],
  ["M9", 271.69, 106.97],
  ["M9", 271.69, 110.97],
  ["M9", 271.69, 114.97],
  ["M9", 271.69, 118.97],
  ["M9", 265.44, 102.97],
  ["M9", 265.44, 106.97],
  ["M9", 265.44, 110.97],
  ["M9", 265.44, 114.97],
  ["M9", 265.44, 118.97],
  ["M9", 259.19, 102.97],
  ["M9", 259.19, 106.97],
  ["M9", 259.19, 110.97],
  ["M9", 259.19, 114.97],
  ["M9", 259.19, 118.97],
  ["M9", 371.69, 102.97],
  ["M9", 371.69, 106.97],
  ["M9", 371.69, 110.97],
  ["M9", 371.69, 114.97],
  ["M9", 371.69, 118.97],
  ["M9", 365.44, 102.97],
  ["M9", 365.44, 106.97],
  ["M9", 365.44, 110.97],
  ["M9", 365.44, 114.97],
  ["M9", 365.44, 118.97],
  ["M9", 359.19, 102.97],
  ["M9", 359.19, 106.97],
  ["M9", 359.19, 110.97],
  ["M9", 359.19, 114.97],
  ["M9", 359.19, 118.97],
  ["M9", 471.69, 102.97],
  ["M9", 471.69, 106.97],
  ["M9", 471.69, 110.97],
  ["M9", 471.69, 114.97],
  ["M9", 471.69, 118.97],
  ["M9", 465.44, 102.97],
  ["M9", 465.44, 106.97],
  ["M9", 465.44, 110.97],
  ["M9", 465.44, 114.97],
  ["M9", 465.44, 118.97],
  ["M9", 459.19, 102.97],
  ["M9", 459.19, 106.97],
  ["M9", 459.19, 110.97],
  ["M9", 459.19, 114.97],
  ["M9", 459.19, 118.97],
  ["M9", 571.69, 102.97],
  ["M9", 571.69, 106.97],
  ["M9", 571.69, 110.97],
  ["M9", 571.69, 114.97],
  ["M9", 571.69, 118.97],
  ["M9", 565.44, 102.97],
  ["M9", 565.44, 106.97],
  ["M9", 565.44, 110.97],
  ["M9", 565.44, 114.97],
  ["M9", 565.44, 118.97],
  ["M9", 559.19, 102.97],
  ["M9", 559.19, 106.97],
  ["M9", 559.19, 110.97],
  ["M9", 559.19, 114.97],
  ["M9", 559.19, 118.97],
  ["M9", 671.69, 102.97],
  ["M9", 671.69, 106.97],
  ["M9", 671.69, 110.97],
  ["M9", 671.69, 114.97],
  ["M9", 671.69, 118.97],
  ["M9", 665.44, 102.97],
  ["M9", 665.44, 106.97],
  ["M9", 665.44, 110.97],
  ["M9", 665.44, 114.97],
  ["M9", 665.44, 118.97],
  ["M9", 659.19, 102.97],
  ["M9", 659.19, 106.97],
  ["M9", 659.19, 110.97],
  ["M9", 659.19, 114.97],
  ["M9", 659.19, 118.97],
  ["M9", 771.69, 102.97],
  ["M9", 771.69, 106.97],
  ["M9", 771.69, 110.97],
  ["M9", 771.69, 114.97],
  ["M9", 771.69, 118.97],
  ["M9", 765.44, 102.97],
  ["M9", 765.44, 106.97],
  ["M9", 765.44, 110.97],
  ["M9", 765.44, 114.97],
  ["M9", 765.44, 118.97],
  ["M9", 759.19, 102.97],
  ["M9", 759.19, 106.97],
  ["M9", 759.19, 110.97],
  ["M9", 759.19, 114.97],
  ["M9", 759.19, 118.97],
  ["M9", 871.69, 102.97],
  ["M9", 871.69, 106.97],
  ["M9", 871.69, 110.97],
  ["M9", 871.69, 114.97],
  ["M9", 871.69, 118.97],
  ["M9", 865.44, 102.97],
  ["M9", 865.44, 106.97],
  ["M9", 865.44, 110.97],
  ["M9", 865.44, 114.97],
  ["M9", 865.44, 118.97],
  ["M9", 859.19, 102.97],
  ["M9", 859.19, 106.97],
  ["M9", 859.19, 110.97],
  ["M9", 859.19, 114.97],
  ["M9", 859.19, 118.97],
  ["M9", 971.69, 102.97],
  ["M9", 971.69, 106.97],
  ["M9", 971.69, 110.97],
  ["M9", 971.69, 114.97],
  ["M9", 971.69, 118.97],
  ["M9", 965.44, 102.97],
  ["M9", 965.44, 106.97],
  ["M9", 965.44, 110.97],
  ["M9", 965.44, 114.97],
  ["M9", 965.44, 118.97],
  ["M9", 959.19, 102.97],
  ["M9", 959.19, 106.97],
  ["M9", 959.19, 110.97],
  ["M9", 959.19, 114.97],
  ["M9", 959.19, 118.97],
  ["M9", 21.69, 152.97],
  ["M9", 21.69, 156.97],
  ["M9", 21.69, 160.97],
  ["M9", 21.69, 164.97],
  ["M9", 21.69, 168.97],
  ["M9", 15.44, 152.97],
  ["M9", 15.44, 156.97],
  ["M9", 15.44, 160.97],
  ["M9", 15.44, 164.97],
  ["M9", 15.44, 168.97],
  ["M9", 9.19, 152.97],
  ["M9", 9.19, 156.97],
  ["M9", 9.19, 160.97],
  ["M9", 9.19, 164.97],
  ["M9", 9.19, 168.97],
  ["M9", 121.69, 152.97],
  ["M9", 121.69, 156.97],
  ["M9", 121.69, 160.97],
  ["M9", 121.69, 164.97],
  ["M9", 121.69, 168.97],
  ["M9", 115.44, 152.97],
  ["M9", 115.44, 156.97],
  ["M9", 115.44, 160.97],
  ["M9", 115.44, 164.97],
  ["M9", 115.44, 168.97],
  ["M9", 109.19, 152.97],
  ["M9", 109.19, 156.97],
  ["M9", 109.19, 160.97],
  ["M9", 109.19, 164.97],
  ["M9", 109.19, 168.97],
  ["M9", 221.69, 152.97],
  ["M9", 221.69, 156.97],
  ["M9", 221.69, 160.97],
  ["M9", 221.69, 164.97],
  ["M9", 221.69, 168.97],
  ["M9", 215.44, 152.97],
  ["M9", 215.44, 156.97],
  ["M9", 215.44, 160.97],
  ["M9", 215.44, 164.97],
  ["M9", 215.44, 168.97],
  ["M9", 209.19, 152.97],
  ["M9", 209.19, 156.97],
  ["M9", 209.19, 160.97],
  ["M9", 209.19, 164.97],
  ["M9", 209.19, 168.97],
  ["M9", 321.69, 152.97],
  ["M9", 321.69, 156.97],
  ["M9", 321.69, 160.97],
  ["M9", 321.69, 164.97],
  ["M9", 321.69, 168.97],
  ["M9", 315.44, 152.97],
  ["M9", 315.44, 156.97],
  ["M9", 315.44, 160.97],
  ["M9", 315.44, 164.97],
  ["M9", 315.44, 168.97],
  ["M9", 309.19, 152.97],
  ["M9", 309.19, 156.97],
  ["M9", 309.19, 160.97],
  ["M9", 309.19, 164.97],
  ["M9", 309.19, 168.97],
  ["M9", 421.69, 152.97],
  ["M9", 421.69, 156.97],
  ["M9", 421.69, 160.97],
  ["M9", 421.69, 164.97],
  ["M9", 421.69, 168.97],
  ["M9", 415.44, 152.97],
  ["M9", 415.44, 156.97],
  ["M9", 415.44, 160.97],
  ["M9", 415.44, 164.97],
  ["M9", 415.44, 168.97],
  ["M9", 409.19, 152.97],
  ["M9", 409.19, 156.97],
  ["M9", 409.19, 160.97],
  ["M9", 409.19, 164.97],
  ["M9", 409.19, 168.97],
  ["M9", 521.69, 152.97],
  ["M9", 521.69, 156.97],
  ["M9", 521.69, 160.97],
  ["M9", 521.69, 164.97],
  ["M9", 521.69, 168.97],
  ["M9", 515.44, 152.97],
  ["M9", 515.44, 156.97],
  ["M9", 515.44, 160.97],
  ["M9", 515.44, 164.97],
  ["M9", 515.44, 168.97],
  ["M9", 509.19, 152.97],
  ["M9", 509.19, 156.97],
  ["M9", 509.19, 160.97],
  ["M9", 509.19, 164.97],
  ["M9", 509.19, 168.97],
  ["M9", 621.69, 152.97],
  ["M9", 621.69, 156.97],
  ["M9", 621.69, 160.97],
  ["M9", 621.69, 164.97],
  ["M9", 621.69, 168.97],
  ["M9", 615.44, 152.97],
  ["M9", 615.44, 156.97],
  ["M9", 615.44, 160.97],
  ["M9", 615.44, 164.97],
  ["M9", 615.44, 168.97],
  ["M9", 609.19, 152.97],
  ["M9", 609.19, 156.97],
  ["M9", 609.19, 160.97],
  ["M9", 609.19, 164.97],
  ["M9", 609.19, 168.97],
  ["M9", 721.69, 152.97],
  ["M9", 721.69, 156.97],
  ["M9", 721.69, 160.97],
  ["M9", 721.69, 164.97],
  ["M9", 721.69, 168.97],
  ["M9", 715.44, 152.97],
  ["M9", 715.44, 156.97],
  ["M9", 715.44, 160.97],
  ["M9", 715.44, 164.97],
  ["M9", 715.44, 168.97],
  ["M9", 709.19, 152.97],
  ["M9", 709.19, 156.97],
  ["M9", 709.19, 160.97],
  ["M9", 709.19, 164.97],
  ["M9", 709.19, 168.97],
  ["M9", 821.69, 152.97],
  ["M9", 821.69, 156.97],
  ["M9", 821.69, 160.97],
  ["M9", 821.69, 164.97],
  ["M9", 821.69, 168.97],
  ["M9", 815.44, 152.97],
  ["M9", 815.44, 156.97],
  ["M9", 815.44, 160.97],
  ["M9", 815.44, 164.97],
  ["M9", 815.44, 168.97],
  ["M9", 809.19, 152.97],
  ["M9", 809.19, 156.97],
  ["M9", 809.19, 160.97],
  ["M9", 809.19, 164.97],
  ["M9", 809.19, 168.97],
  ["M9", 921.69, 152.97],
  ["M9", 921.69, 156.97],
  ["M9", 921.69, 160.97],
  ["M9", 921.69, 164.97],
  ["M9", 921.69, 168.97],
  ["M9", 915.44, 152.97],
  ["M9", 915.44, 156.97],
  ["M9", 915.44, 160.97],
  ["M9", 915.44, 164.97],
  ["M9", 915.44, 168.97],
  ["M9", 909.19, 152.97],
  ["M9", 909.19, 156.97],
  ["M9", 909.19, 160.97],
  ["M9", 909.19, 164.97],
  ["M9", 909.19, 168.97],
  ["M9", 71.69, 202.97],
  ["M9", 71.69, 206.97],
  ["M9", 71.69, 210.97],
  ["M9", 71.69, 214.97],
  ["M9", 71.69, 217.629],
  ["M9", 65.44, 202.97],
  ["M9", 65.44, 206.97],
  ["M9", 65.44, 210.97],
  ["M9", 65.44, 214.97],
  ["M9", 65.44, 217.629],
  ["M9", 59.19, 202.97],
  ["M9", 59.19, 206.97],
  ["M9", 59.19, 210.97],
  ["M9", 59.19, 214.97],
  ["M9", 59.19, 217.629],
  ["M9", 171.69, 202.97],
  ["M9", 171.69, 206.97],
  ["M9", 171.69, 210.97],
  ["M9", 171.69, 214.97],
  ["M9", 171.69, 217.629],
  ["M9", 165.44, 202.97],
  ["M9", 165.44, 206.97],
  ["M9", 165.44, 210.97],
  ["M9", 165.44, 214.97],
  ["M9", 165.44, 217.629],
  ["M9", 159.19, 202.97],
  ["M9", 159.19, 206.97],
  ["M9", 159.19, 210.97],
  ["M9", 159.19, 214.97],
  ["M9", 159.19, 217.629],
  ["M9", 271.69, 202.97],
  ["M9", 271.69, 206.97],
  ["M9", 271.69, 210.97],
  ["M9", 271.69, 214.97],
  ["M9", 271.69, 217.629],
  ["M9", 265.44, 202.97],
  ["M9", 265.44, 206.97],
  ["M9", 265.44, 210.97],
  ["M9", 265.44, 214.97],
  ["M9", 265.44, 217.629],
  ["M9", 259.19, 202.97],
  ["M9", 259.19, 206.97],
  ["M9", 259.19, 210.97],
  ["M9", 259.19, 214.97],
  ["M9", 259.19, 217.629],
  ["M9", 371.69, 202.97],
  ["M9", 371.69, 206.97],
  ["M9", 371.69, 210.97],
  ["M9", 371.69, 214.97],
  ["M9", 371.69, 217.629],
  ["M9", 365.44, 202.97],
  ["M9", 365.44, 206.97],
  ["M9", 365.44, 210.97],
  ["M9", 365.44, 214.97],
  ["M9", 365.44, 217.629],
  ["M9", 359.19, 202.97],
  ["M9", 359.19, 206.97],
  ["M9", 359.19, 210.97],
  ["M9", 359.19, 214.97],
  ["M9", 359.19, 217.629],
  ["M9", 471.69, 202.97],
  ["M9", 471.69, 206.97],
  ["M9", 471.69, 210.97],
  ["M9", 471.69, 214.97],
  ["M9", 471.69, 217.629],
  ["M9", 465.44, 202.97],
  ["M9", 465.44, 206.97],
  ["M9", 465.44, 210.97],
  ["M9", 465.44, 214.97],
  ["M9", 465.44, 217.629],
  ["M9", 459.19, 202.97],
  ["M9", 459.19, 206.97],
  ["M9", 459.19, 210.97],
  ["M9", 459.19, 214.97],
  ["M9", 459.19, 217.629],
  ["M9", 571.69, 202.97],
  ["M9", 571.69, 206.97],
  ["M9", 571.69, 210.97],
  ["M9", 571.69, 214.97],
  ["M9", 571.69, 217.629],
  ["M9", 565.44, 202.97],
  ["M9", 565.44, 206.97],
  ["M9", 565.44, 210.97],
  ["M9", 565.44, 214.97],
  ["M9", 565.44, 217.629],
  ["M9", 559.19, 202.97],
  ["M9", 559.19, 206.97],
  ["M9", 559.19, 210.97],
  ["M9", 559.19, 214.97],
  ["M9", 559.19, 217.629],
  ["M9", 671.69, 202.97],
  ["M9", 671.69, 206.97],
  ["M9", 671.69, 210.97],
  ["M9", 671.69, 214.97],
  ["M9", 671.69, 217.629],
  ["M9", 665.44, 202.97],
  ["M9", 665.44, 206.97],
  ["M9", 665.44, 210.97],
  ["M9", 665.44, 214.97],
  ["M9", 665.44, 217.629],
  ["M9", 659.19, 202.97],
  ["M9", 659.19, 206.97],
  ["M9", 659.19, 210.97],
  ["M9", 659.19, 214.97],
  ["M9", 659.19, 217.629],
  ["M9", 771.69, 202.97],
  ["M9", 771.69, 206.97],
  ["M9", 771.69, 210.97],
  ["M9", 771.69, 214.97],
  ["M9", 771.69, 217.629],
  ["M9", 765.44, 202.97],
  ["M9", 765.44, 206.97],
  ["M9", 765.44, 210.97],
  ["M9", 765.44, 214.97],
  ["M9", 765.44, 217.629],
  ["M9", 759.19, 202.97],
  ["M9", 759.19, 206.97],
  ["M9", 759.19, 210.97],
  ["M9", 759.19, 214.97],
  ["M9", 759.19, 217.629],
  ["M9", 871.69, 202.97],
  ["M9", 871.69, 206.97],
  ["M9", 871.69, 210.97],
  ["M9", 871.69, 214.97],
  ["M9", 871.69, 217.629],
  ["M9", 865.44, 202.97],
  ["M9", 865.44, 206.97],
  ["M9", 865.44, 210.97],
  ["M9", 865.44, 214.97],
  ["M9", 865.44, 217.629],
  ["M9", 859.19, 202.97],
  ["M9", 859.19, 206.97],
  ["M9", 859.19, 210.97],
  ["M9", 859.19, 214.97],
  ["M9", 859.19, 217.629],
  ["M9", 971.69, 202.97],
  ["M9", 971.69, 206.97],
  ["M9", 971.69, 210.97],
  ["M9", 971.69, 214.97],
  ["M9", 971.69, 217.629],
  ["M9", 965.44, 202.97],
  ["M9", 965.44, 206.97],
  ["M9", 965.44, 210.97],
  ["M9", 965.44, 214.97],
  ["M9", 965.44, 217.629],
  ["M9", 959.19, 202.97],
  ["M9", 959.19, 206.97],
  ["M9", 959.19, 210.97],
  ["M9", 959.19, 214.97],
  ["M9", 959.19, 217.629],
]
